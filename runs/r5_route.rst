r5: run r3's placement taken towards routing
============================================

Run r5 took run r3's placed database (commit 1c4175a's RTL, before the freeze)
through the designed clock tree and on to routing, with no timing repair after
the tree, to find what the routing stages meet on this floorplan before the
frozen RTL got there. It has 97,218 standard cells after the tree.

The flow's global route, with its 30 rounds of congestion repair, did not
converge. The congestion reports of its rounds counted 550 overflows after
round 5, 88 after round 10 and 157 after round 15, and a round took about 11
minutes by then, so the run was stopped at round 18. A second global route
with five rounds and congestion allowed ended at 425 overflows, and then failed
in the flow's incremental route after power recovery, which allows no
congestion:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M4             1043445        346769           33.23%             2 /  0 / 85
   M6              850620        272100           31.99%             1 /  0 / 292
   Total          6089060       2613195           42.92%             4 /  4 / 425
   [ERROR GRT-0116] Global routing finished with congestion.

``make grt-trial`` on the same database gave 429 overflows, with a worst setup
slack of -554.3 ps (TNS -1,161.6 ns) and a worst hold slack of -133.3 ps, on
a tree that had no repair after it. Of the overflow, 336 of 381 gcell
overflows were horizontal, between y = 33 and 66 um over the bank pairs of
the south band, the same place as in run r4.

Detailed routing was started from that global route to see its load: its
first pass held 10,537 violations at 30% of the die after 15 minutes and took
27 GB. It was stopped there, so that the CI check of this landing had the
machine, and r5 has no detailed route, GDS or sign-off run.
