Run clean-4: the port-fault mends laid out, with a last ECO round on the ECO's own route
=======================================================================================

Run clean-4 builds the RTL that mends the five port faults (commits 49f0f4c and e8bbfb4) from a clean checkout, with the flow's pinned twelve threads, on a machine with 15 cores and 48 GB. The stages up to the route are ``make route`` of commit e8bbfb4 in a fresh clone, started at 18:56. The ECO stage and sign-off are ``make signoff`` in the same clone at commit 93dff9d, started at 21:30, after the ECO scripts had changed (the changes below); a stage is redone only when the content of its inputs changes, and the stages before the ECO kept theirs. Beside it ran, at reduced priority, the eight-thread route of the current trees on the RTL of 33a6de2 (the test placement below) and its ECO probes, and the CI function checks of commit 186bcd0.

Changes to the flow
-------------------

- ``flow/cts_post.tcl`` splits every clock leaf with more than 32 sinks: a twin of the leaf buffer, on the same input net, takes the sinks east of the middle. It split two tx leaves of 33 sinks here, and four (33 to 35) on the test placement.
- ``flow/eco_repair.tcl`` splits the clock leaves that have a sink over 55 ps of slew on the route's extraction, the far half of the sinks to a twin buffer. On the flow route of the test placement 16 register clock pins were over 60 ps at TT, and SS read the same slews, since the leaf wire makes them (``u_reg_file.u_rx_reset_sync.q``: 107.5 ps at TT, 111.2 ps at SS). Here it split nine leaves, among them a core leaf of six sinks spanning 134.4 um.
- ``flow/eco_final.tcl`` is a last round on the ECO's own route: it extracts the route, buffers long wires and slow nets (``repair_design``), upsizes the drivers of pins still over the slew limit on the extraction, repairs setup by resizing and hold by buffers, repairs the nets that case analysis holds with the test controls freed, and routes the changed nets along the kept guides after an incremental global route. Its shift-mode round is not in the stage, because each round's detailed route takes as long as the flow's.

On the flow route of the test placement, the round took setup from -57.3 to +10.8 ps and hold from -9.1 to +7.1 ps in its own view, and the pins over the slew limit from 255 to 6, with 679 buffers from ``repair_design``, 15 drivers upsized and 1,680 nets to route again (``test3``); a version without ``repair_design`` had taken 255 pins to 118. The first detailed-route pass of such a round counted 25,598 violations over the die, as the flow's first pass does (23,725).
