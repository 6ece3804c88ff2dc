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

64 was nearest the estimate and was kept at first. The routed partition at
64 held 25,589 cells (run 15), with the clock tree, hold buffers and scan.

With four tile slots, a 16-row tile gives each partition two rows, so no more
than 8 rows of a partition were in flight. Entries 8 to 63 were never
allocated, the miss figure of the bench (``bench_lines_per_cycle_miss``) was
what eight entries give, and mutants in those entries survived. Commit 91e7a90
therefore adopted 16 tile slots (4-bit ``cmd_tile`` and ``done_tile`` at the
partition, and a store tag with a 4-bit tile number) and 32 reorder entries,
which 16 slots of two rows fill. The routed partition at 32 entries holds
25,753 cells (run 21).
