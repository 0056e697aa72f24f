r2: outline from the first synthesis
====================================

The die was resized from the first synthesis to 264 x 198 um, 4:3, with
12,050 um\ :sup:`2` of standard cells before scan and 13,045 um\ :sup:`2` of
macros, which gives 52.8% utilization at the floorplan. A 14 um channel was
added between the two bank pairs, because a repair buffer placed inside the
66 um block of four macros could not be legalized on an earlier try.

Synthesis gave 96,861 cells and 14,065 flops, all swapped to scan flops and
stitched into eight chains (seven of 1,997 or 1,995 flops on ``core_clk`` and
one of 88 on ``reg_clk``). Placement gave 103,165 instances, of which 7,184
are taps. SLVT was 0.3% of the cells. Global placement reached -183.8 ps of
worst setup slack (TNS -411 ns) before any timing repair, with the worst path
inside the tracker, from the held state to an entry's count update. An earlier
global placement of this outline showed a tracker-to-park path at -403 ps
that came from the scan-chain ends, which a buffer at the end of each chain
removed. The placer's own congestion estimate ended at 1.11. Hold at the fast
corner with ideal clocks was -0.02 ps.

The RTL of this run was the working tree while the lookup timing change of
run r1 was being made, so its figures are not those of any commit.
