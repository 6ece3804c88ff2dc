Reorder entries per partition
=============================

``ROB_ENTRIES`` was to be set within 32 to 128 to come nearest 24,000 cells
per partition. The array of eight ``fakeregfile_128x64`` holds 128 lines and
each entry owns two, so 64 is the largest value that these macros allow.
Synthesis of ``tlsu_part`` at the slow corner, before scan and layout:

============ ======== ========= =========================================
ROB_ENTRIES  cells    registers source
============ ======== ========= =========================================
64           15,615   5,355     first synthesis, RTL of commit cc1c4d2
64           16,141   5,450     RTL of commit 1644b83 (``make part-synth``)
32           13,909   4,554     RTL of commit 1644b83, parameter overridden
============ ======== ========= =========================================

64 is nearest the estimate and stays. The routed partition at 64 holds
25,589 cells (run 15), with the clock tree, hold buffers and scan.

Open: the top holds four tile slots, and a 16-row tile gives each partition
two rows, so no more than 8 rows of a partition are in flight. Entries 8 to
63 are therefore never allocated, the miss figure of the bench
(``bench_lines_per_cycle_miss``) is what eight entries give, and mutants in
those entries survive. Using the entries needs 16 or more tile slots
(wider ``cmd_tile`` and ``done_tile`` at the partition, and a store tag with
a 4-bit tile number); this change was not made.
