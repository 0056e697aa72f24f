r16: the ECO's design repair on a scaled wire model (failed, turned back)
========================================================================

Run r16 tried commit a2be3f3, which changed only the ECO stage, by restarting
release run r15's clone from r15's detailed route: every stage up to the
flow's detailed route was kept by its stamps, and the ECO stage, the final
stage and the sign-off run were to run again with ``make signoff
NUM_CORES=8``. It started at 08:25:57 UTC and ``make`` stopped with status 2 at
09:37:03, in the second ECO round. Commit e968157 reverts a2be3f3, so main's
flow is again r15's. The run's logs and databases were kept on the build
machine only, which was replaced before they were copied into this record;
the figures below are the ones read from them during the run, and the one
tool line quoted is the one written down then.

Why it was tried
----------------

After ``read_spef`` the resizer in the ECO's repair session has no wire
estimate for the nets that ``repair_design`` makes, so on r15 its long-wire
buffers left segments too long for them (``runs/r15_release.rst``, Slew after
the first round). On r15's detailed route the pre-ECO violators read 72 to
172 ps on the placement Steiner estimate at the platform's wire RC against 320
to 587 ps extracted; a scale of 2.5 to 3.4 on the wire RC matched r15's
post-ECO nets. Commit a2be3f3 therefore:

- ran ``estimate_parasitics -placement`` before the extraction was read (the
  per-net estimate crashed without a parasitics source set), which left the
  extracted figures as before: setup -60.6 ps at SS and hold -6.6 ps at FF on
  r15's detailed route, 64 slew violations;
- set the signal wire RC to three times the platform's figures, kept BUFx2 to
  BUFx5 out, and ran ``repair_design -slew_margin 10 -cap_margin 5`` up to
  three passes, each followed by a Steiner estimate of every net whose
  connections it had changed, then restored the platform's RC.

On r15's detailed route the repair placed 214 buffers (119 BUFx10 and the
rest BUFx6f, BUFx12f and BUFx16f) in the channels between the bank SRAMs, added
733 cells in all and took the wires off 634 nets; before its route the
estimate read setup +5.2 ps, hold +6.0 ps and no slew violation. The same
session at 4 and at 8 threads gave the same cells.

What happened
-------------

Round 1's route session stopped on DRT-1231 on the same two scan pins as r14's
and r15's (``trav_in/spare_data[74]`` and ``[187]``) after about 24 minutes;
the second session routed to zero violations in 32 min 14 s with a peak of
36.2 GB. Its report read setup -13.8 ps at SS (2 endpoints), hold +5.3 ps at
FF and 23 slew violations (r15's first round: +0.1 ps, 25). The violators were
now the inputs of the new repeaters, worst 609 ps at SS on
``banks[1].bank/wire199xx/A`` pins.

Round 2's repair session then stopped on the tool's error inside the design
repair, after the incremental global route had started:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

so ``make`` ended there and no final stage or sign-off run was made on r16.

Diagnosis
---------

On round 1's database, net ``banks[1].bank/net19956`` joins a BUFx10 at
(69.4, 59.7) to a BUFx10 at (105.8, 59.7), 36 um apart straight across
``banks[0].hit_macro``; its route is 273 um long with 172 vias, going west to
x = 38.7 um and round the macros' top edge at y = 86 to 92 um. The other new
nets of that kind were routed 257 to 268 um. A route 7.5 times the distance
defeats any fixed scale on the wire RC: the repair cannot know which of the
nets it makes the router will send round the macros. M6 over
``banks[0].hit_macro`` is about half filled by signal wires, with about 15% in
straps (371 full crossings of about 1,309 tracks), so the M6 capacity over the
macro is not what sends them round; the macros block M1 to M4, and the
incremental route's access from the crowded channels between the bank SRAMs is
the likely cause. That was not settled.

Outcome
-------

The scaled wire model is the third attempt on the slew of the ECO's nets,
after r14's repair with BUFx2 (47 pins at SS) and r15's strong long-wire
buffers (25 pins), and it made slew and setup worse and stopped the stage. It is turned back. What limits
slew is the floorplan: the violating nets run between the bank SRAMs'
channels across SRAMs that block M1 to M4, and after an ECO their routes go
round the macros instead of over them.
