============
Early checks
============

Run early-1 ran ``signoff run --early`` on the tile's globally placed database and on the top's synthesized netlist, at commit 80bf8b4.

The top gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed. The tile failed its sdc check on every port::

   fail input_delay/func: job_in_data[0], job_in_data[100], job_in_data[101] and 507 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.364] ns as written at SS)
   fail driver/func: clk, job_in_data[0], job_in_data[100] and 508 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The tile's limits carry no port budgets, because the specification derives them from the top's paths. The tile's own configuration now states them (364 ps each way in func and 4 ns in shift, with the driver and load of the top's limits), as the tile's SDC already applied. After that change the tile's early run gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed.

The top's early run did not judge paths into the tiles, because it ran before the tile's timing view existed.

A later early run of the top, with the placed tile's interim timing views in place, stopped on every check with ``a macro's lib has no entry for TT, typical or typical``. The interim views have slow and fast corners only. The top's configuration now names the tile's sign-off views (slow, typical and fast) in their own folder, which is written once the tile is routed. Until then the top's early run notes that the tile has no Liberty and does not judge paths into the tiles, and it passes as before.
