r6: a clock buffer for each macro
=================================

Run r6 is run r4's placement (the frozen RTL) through the clock tree stage
again, with one change: each macro gets its own clock buffer, where r4 had one
for each stack of two-port macros. In r4 the index stacks were the latest
sinks, since one BUFx8 drove four clock pins along a 67 um stack.

.. list-table:: ``make clock-report`` after the tree, placement estimates
   :header-rows: 1

   * - corner
     - r4 insertion, skew (ps)
     - r6 insertion, skew (ps)
     - r6 registers alone, macros alone (ps)
   * - SS
     - 504.3, 198.5
     - 463.4, 157.6
     - 119.9, 82.6
   * - TT
     - 383.9, 147.1
     - 359.0, 122.2
     - 94.3, 65.8
   * - FF
     - 318.7, 121.6
     - 303.0, 105.9
     - 84.3, 57.3

The macros now span 380.8 to 463.4 ps at SS. The four index macros are still
the latest (459.7 to 463.4 ps), so their buffers hang on taps that are
themselves late, and the next step is to choose a macro's tap by its arrival
rather than by distance. The registers' own spread is unchanged, and the
earliest sinks are still clock gate inputs, about a gate delay ahead of their
registers. Setup after the tree and its repair is as in r4: -43.7 ps, 2,000
failing endpoints, endpoint TNS -9.3 ns.

``make grt-trial`` on r6 ended at 242 overflows after five rounds (M6 170,
M4 22), with a worst setup slack of -165.8 ps (TNS -99.4 ns) and hold of
-78.6 ps, against 547 on r4. The macro buffers alone hardly explain a factor
of two. Run r5's overflow moved between 88 and 157 from one round to the next,
so single five-round trials show the scale of the congestion and where it is,
not a settled cause, and the same holds for r4's comparison with clock nets
free to use every layer. Both still put the overflow at the bank macros' pin
edges.
