=======================
Runs 23 to 25: LANES 3
=======================

Run 22 routed 101,032 cells at ``LANES`` 4, far above the 80,000 that the
sizing rule aims at, so ``LANES`` was set to 3, the smallest accepted value.
The bench's workload still measures 100% line rate and 4.00 core cycles per
header record at 3 lanes. Runs 23 to 25 took the design from synthesis
through detailed routing with ``make ci-flow`` on 8 threads.

Run 23 missed setup in full and lite by 60.7 ps on one path, from
``scan_in[13]`` across the strip to the first flop of the mac chain::

  Startpoint: scan_in[13] (input port)
  Endpoint: u_ingest1.g_read_gray[4].u_sync.sync_stage1$_DFF_P_
   709.2   data arrival time
   648.4   data required time

The functional modes bound the scan ports like asynchronous pins at 678 ps,
while the flow's constraints timed them only against the 3,103 ps mac
clock, so repair left a chain of small inverters on the path. Run 24 held
the flow to the same 678 ps bound, and setup closed in every mode. Shift hold
then missed by 88.7 ps on ``scan_in[15]`` into the first flop of the register
domain's chain, whose tree now reaches its flops later in shift than the
flow's 100 ps of margin allowed for. Run 25 raised that margin to 200 ps,
and the miss fell to 21.3 ps at the fast corner and 18.2 ps at the slow one.
It stands in ``signoff/pending``.

=================================== ======== ======== ========
Figure (routed, extracted)          run 23   run 24   run 25
=================================== ======== ======== ========
full and lite setup WNS, slow (ps)  -60.7    0.0      0.0
shift hold WNS, slow (ps)           0.0      -88.7    -18.2
shift hold WNS, fast (ps)           0.0      -55.2    -21.3
router violations                   0        0        0
starting utilization                61.75%   61.75%   61.75%
placed utilization                  69.4%    69.2%    not kept
=================================== ======== ======== ========

Run 25's final layout holds 94,689 standard cells (taps and fill excluded),
12.46% of them SLVT (``make slvt-share``). The whole sign-off command has
not been run on it.
