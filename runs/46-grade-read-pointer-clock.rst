=========================================================
Runs 46 to 51: u_writer1's read pointer and job registers
=========================================================

From run 42 on, the grade's last setup misses in ``full`` at the slow
corner end at ``u_writer1``'s job registers (``job_address_reg``,
``job_write_bytes_reg``), launched by the segment read pointer
``u_writer1.u_segments.read_pointer[0]`` to ``[2]``. Runs 45 to 51 start
from run 42's placement and clock tree (each rebuilt them bit for bit: -22.1
ps before the change stage) and differ in the change stage alone.

The path
--------

Run 46's worst path (flow extraction, full, SS) runs from
``read_pointer[2]`` at x = 379 um to ``job_write_bytes_reg[14]`` at
x = 112 um: 54 ps of clock-to-output, 82 ps of logic, seven inverters of
x6 to x11 over the strip (about 120 ps), 250 ps more of logic and repeaters
to the register, and -2.1 ps of slack. The launching register's late clock
arrives at 330.2 ps, the capturing one's early clock at 302.7 ps, with
16.3 ps of common path credited: the registers hang on the two halves of the
tree below its root buffer, so little of their clock path is shared. The
read pointer's registers keep 103 to 126 ps of setup at their own inputs and
43 to 51 ps of hold on the paths that they launch; the job registers 20 to
43 ps of hold, and their clocks arrive at 330 to 363 ps (late, flow
extraction), near the core clock's latest register at 369.6 ps.

Runs
----

======  ==========================================  ==========  =========  ======================
Run     Change stage                                Setup (SS)  Hold (FF)  core_clk, full SS
======  ==========================================  ==========  =========  ======================
45      gate copy enables (run record 44)           -2.5 ps     11.2 ps    369.6 / 55.2 ps
46      and the repair's rounds for any gain        -2.1 ps     11.2 ps    369.6 / 55.2 ps
47      and eight rounds                            -2.1 ps     11.2 ps    not measured
48      and the trees evened out first              -2.1 ps     11.2 ps    not measured
49      later clocks at the job registers           +0.8 ps     7.4 ps     389.5 / 75.1 ps
50      read pointer above its leaf buffer          +7.5 ps     11.2 ps    369.6 / 77.2 ps
51      read pointer on a BUFx2 above its leaf      +7.5 ps     11.2 ps    369.6 / 55.2 ps
======  ==========================================  ==========  =========  ======================

Setup and hold are the change stage's own report (flow extraction, every
mode); the core clock's insertion and skew are ``make clock-report``'s on the
flow's extraction.

- Run 46: the router's repair of routed designs had ended short of its
  target and named its setting for rounds of any gain, which at a narrow
  miss also shortens late nets and moves late registers' clocks. It gained
  0.4 ps (the setting is named in the tool notes in ``tools/``). The
  sign-off command's slack check (``--only slack``) on run 46 failed by
  0.57 ps at ``job_address_reg[7]``.
- Run 47: eight rounds in place of three, the message's other hint, gained
  nothing; rounds 4 and 5 were undone.
- Run 48: the router's evening-out of the routed clock trees, with 25 ps of
  useful skew, before the repair changed 2,225 clock cells and connections
  and gained 0.1 ps; the rounds after it ran as in run 46. Dropped with run
  47's setting.
- Run 49: each job register short of 5 ps, with 20 ps of hold and 50 ps on
  the paths that it launches, took its clock through a ``BUFx4`` of its own
  (12 buffers). Setup passed, but a buffer there costs about 26 ps, and the
  job registers became the core clock's latest: 389.5 ps against the
  insertion limit of 380 ps, skew 75.1 ps.
- Run 50: the launching side instead. The three read pointer registers took
  their clock from the net above their leaf buffer (a ``BUFx4`` with 21
  loads). They came 37.8 ps earlier, to 292.4 ps, the earliest of the core
  clock's registers, and the skew rose to 77.2 ps against its limit of
  60 ps. The sign-off command's slack check passed with +8.0 ps.
- Run 51: the three registers take their clock through a ``BUFx2`` of
  their own, driven from above their leaf buffer and placed among them.
  They come 15 ps earlier, at 315.2 ps, next to the earliest register
  (314.4 ps), so the core clock keeps 369.6 ps of insertion and 55.2 ps of
  skew. The change stage ends at +7.5 ps of setup and 11.2 ps of hold.

The change stage's steps are ``flow/gate_enables.tcl`` and
``flow/early_clocks.tcl``, which the grade's settings name; releases 1.0 and
1.1 name neither.
