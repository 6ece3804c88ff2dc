Top constraints in the early run
================================

The top's constraints were held to the top's locked limits before its layout
exists. The top RTL was synthesized on its own for this, with the partition as
a black box and the partition's placed timing view, into ``build/flow/top``,
and ``signoff run signoff/tlsu.toml --early`` ran on that netlist. The
crossing exceptions had first shared one comment; each now has its reason
right above it.

::

   PASS  exceptions   3 of 3 items passed, 102 s
   PASS  constrained  12 of 12 items passed, 112 s
   PASS  sdc          21 of 21 items passed, 114 s
   figures: exceptions=5 excepted_endpoints=280 max_delays_ns=0.909
   SIGNOFF PARTIAL tlsu (not signed off): 4 passed; not applicable: placement

The five exceptions are the two bounds and two hold cuts between ``clk_core``
and ``pclk`` and the case analysis of ``scan_en``. Not judged yet: paths
through the partitions, which have no view under the configured path, and the
scan outputs of the top, which have no driver before the chains are stitched.
The three lines that name the array macros match no cell in synthesis of the
top alone, where the macros lie inside the partitions; sign-off loads their
Liberty at both levels.
