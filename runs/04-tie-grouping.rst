Tied write masks: grouping in synthesis
=======================================

The 512 ``wmask_in`` pins of the eight macros are tied high through one tie
cell, and placement repair gave each pin a buffer of its own, 511 in all (the
log line is in the tools folder's excerpts).

Synthesis was asked for one buffer behind the tie cell for every eight tied
pins, to hand placement 64 loads in place of 512. Placement added its 511
buffers all the same, on top of the 64, so the change was taken back.

The same run moved setup at the slow corner from -49.0 ps to +36.7 ps with no
change near the failing paths of run 03. A 64-cell change in synthesis moves
the placed slack by more than the 45 ps target, so a single placement says
little about a few picoseconds. Reruns of one netlist repeat to the
picosecond at 8 threads.

============================ ========== =========== ==========
figure                       run 03     grouped     taken back
============================ ========== =========== ==========
tie buffers added in repair  511        511         511
cells after placement        19,597     19,646      19,597
setup WNS at SS (ps)         -49.0      +36.7       -49.0
============================ ========== =========== ==========
