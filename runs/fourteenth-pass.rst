================
Fourteenth pass
================

This pass answers a one-line fault in the fill buffer that every top run passed, with eight new trials in the top bench's ``fill_races`` run, and then rebuilds and signs off both levels by one ``make signoff`` with that bench. The RTL, the constraints and the flow are those of the thirteenth pass. The build folder started empty (build23 under /var/cache/sado-rti), and every flow run used ``NUM_CORES=8``.

The wait trials (5829879)
-------------------------

runs/mutants.rst, section Function-4, gives the fault (the second OR of ``other_kept`` in the fill buffer turned into an AND), why the earlier runs passed it, the trials that now catch it, the scratch runs in which the fault and a ``STALL_FILL`` tied low each failed them, and function-4: ``signoff run signoff/top.toml --only lock,design,bench,mutants,coverage -j 8`` on 5829879, all passed, with 30 of 30 and 20 of 20 mutants and 100% of lines and branches. The RTL was not changed.

``bash .ci/run`` on a clean clone of c441f6a, with PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set and an empty HOME folder (ci-c441f6a), passed every step and exited with status 0 in 15 minutes on seven cores. Its function checks ran the new bench at both levels (top: bench 12 of 12 items, coverage, mutants). It found no lock to compare in the clone's surroundings and said so (``N/A lock``); the lock check passed in the checkout, in function-4 and in the sign-off runs below.

One ``make signoff`` (make-signoff-1)
-------------------------------------

``make signoff NUM_CORES=8`` on the working tree that became 5829879 (the bench and cases of that commit; the records after it change no input of the flow), in build23, from 10:26 to 15:11, ended with status 1, from the utilization check alone:

* ``make tile-views`` (10:26 to 12:49): the tile came out as tile-pass-10 again; the detailed route took 91 minutes at a peak of 20.8 GB and ended with 0 violations.
* ``signoff run signoff/tile.toml`` (signoff-tile-14): **SIGNOFF PASS**, 28 checks, the record compared and passed (16 of 16 items). Every figure is tile-pass-10's: setup +19.693 ps, hold +4.911 ps, cell area 8,468.4 um2, 34,578 timed endpoints, power 19.31 mW; mutants 29 of 30 and 20 of 20, lines 400 of 400 and branches 183 of 183.
* ``make top-gds`` (13:02 to 13:55): the top came out as top-pass-21 again (top-pass-24); the detailed route took 25 minutes at a peak of 13.7 GB and ended with 0 violations.
* ``signoff run signoff/top.toml`` (signoff-top-15): **SIGNOFF PASS**, 30 checks, the record compared and passed (16 of 16 items), with every figure top-pass-21's: setup +26.191 ps, hold +3.876 ps, cell area 2,604.7 um2, 18,932 timed endpoints, power 223.37 mW, port skew 29.2 ps. Gate simulation ran the nine top runs, the wait trials among them, on the synthesized and the final netlists from three random starts and from all ones, and passed (18 of 18). Mutants 30 of 30 and 20 of 20, lines 750 of 750 and branches 312 of 312.
* ``make check-own``, ``make four-state`` and ``make scan-shift`` (14:36 to 15:11), every figure as on top-pass-23: flat timing passed at SS (setup +19.7 ps, hold +18.3 ps) and FF (setup +304.4 ps, hold +3.9 ps) in both modes; insertion 574.8 ps, block skew 91.0 ps, 496.7 ps through the divider, 79.4 to 79.5 ps inside each tile at SS; the 39 stages within 60% to 100% of the period; largest register fanout 24; the reset assertion 630.4 and 638.7 ps for ``rst_n`` and 608.0 to 699.4 ps for ``s_axi_aresetn`` at SS, 284.9 to 337.6 ps at FF, against 909 ps; the four-state simulation (``FOUR STATE PASS``); scan shift through the tile's 4 chains and the top's 8 (``SCAN SHIFT PASS`` for each level). ``make check-utilization``: the tile 57.94%, passed; the top **54.21%**, failed, as listed in ``signoff/pending``.

``make pictures`` on build23 drew both levels byte for byte as the committed runs/pictures/tile_route.png and runs/pictures/top_route.png.

What was not done
-----------------

* No new layout of the top for its utilization, which stays at 54.21% against 54% (``signoff/pending``, top_utilization); this pass took up the fault alone.
* No test for a fault that lowers the waiting flag only in the cycle in which the last beat of a refill is written; runs/mutants.rst, section Function-4, gives why the wait trials cannot show it.
* The hand-off views were not written again in this pass.
