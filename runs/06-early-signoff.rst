Early sign-off of the placed partition
======================================

``signoff run signoff/tlsu_part.toml --early`` was run on the placed DEF. The
first run failed the SDC check on the macros' derate, among others:

::

   fail derate/func: fakeregfile_128x64 -early -cell_check: the derate helps, by 10%

An early check derate of 0.90 shortens the macros' hold checks. It was
removed from both levels' constraints, and the macros keep 10% on their arcs
both ways and on their setup checks.

The second run, repeated on the final placement of run 03, passes lock,
placement (taps), exceptions and constrained. The
SDC check still fails, because the partition's configuration gives no port
budgets yet:

::

   fail input_delay/func: cmd_bytes[0], cmd_bytes[1], cmd_bytes[2] and 685 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS)
   fail driver/func: clk_core, cmd_bytes[0], cmd_bytes[1] and 686 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   SIGNOFF FAIL tlsu_part (not signed off): 4 passed; failed: sdc

============================ ========= =========
check                        first     second
============================ ========= =========
lock, placement, exceptions  pass      pass
constrained                  pass      pass
sdc                          10 of 20  12 of 20
============================ ========= =========

Open: the port entries of the partition's configuration (inputs 0 to 300 ps,
``wr_*`` outputs 0 to 420 ps, other outputs 0 to 300 ps, 4 ns in shift,
driver ``BUFx4_ASAP7_75t_R``, load 4 fF).
