Lanes, macro clocks and the ECO order
=====================================

Runs S to U followed the whole sign-off run of run Q. They gate the macros'
clocks, move the lanes next to the per-RE unit and the merge, restate the
skew budget and reorder the timing ECO. All were made with 8 threads on
the flow of their commits; the grid is still that of run Q.

Macro clocks (run S)
--------------------

The whole run read 208.8 mW on the workload at SS, of which 183.7 mW were
the macros'. The power report (``scripts/power_report.py`` on run Q's
sign-off folder) splits it::

    power_report: macros              27 instances   183.71 mW  88.0%
    power_report: registers        17334 instances    12.18 mW   5.8%
    power_report: clock network     1363 instances     8.32 mW   4.0%
    power_report: logic            97672 instances     4.58 mW   2.2%
    power_report: 12956 of 17334 registers (74.7%) lie behind a clock gate
    power_report: 11 of 27 macros lie behind a clock gate, clocked in 99.97% of the cycles on average

75 mW of the macros' share is the specification's active power (3 mW a
256x128, 2 mW a 256x64), which sign-off adds to every macro. The other
105 mW is the Liberty's internal power of the macros' clock pins, which the
views charge on every edge, whether the chip enable is high or not. At 512
candidates an RE takes 512 cycles, so the macros are read in a few cycles
of every 512. Each SRAM wrapper now clocks its macro through a clock gate
opened by the registered chip enable (commit 797779f). The 11 macros that
the report counts as gated sat behind the channel and covariance
estimators' unit gates, which stay open in 99.9% of the workload's cycles.

The tree builder would balance the gates on a tree of their own, so the
clock stage takes each macro gate off its net and hangs it on the tree
after the build. Hung beside the nearest register's leaf buffer (run S),
the gate and the macro's pin load put the macros 45 ps behind the
registers (320 ps against a mean of 275 ps at SS), so the gate now takes
the input of the buffer one level up and is sized to ICGx4. Setup and hold
stayed met (+2.8 ps and +8.5 ps after the ECO in run S). The workload's
power with the gated macros is judged by the next whole run.

The lanes (run T)
-----------------

The picture of run Q showed the lane's cells in two groups. Every cell is
now given its unit (``flow/unit_cells.py``: cells that synthesis or repair
left without a unit name take the unit of the nearest named cells in the
netlist), and the report on run Q's placement reads::

    unit                    cells  share  area um2  x mean  y mean      x 10-90%      y 10-90%
    per-RE unit             51984  49.5%      7274   208.5   132.3  150.1-251.5    56.7-203.0
    lanes                   12098  11.5%      1750   126.4   206.3   71.3-254.7   188.5-221.4
    packer                   5352   5.1%      1180   319.0   214.2  288.6-350.0   200.3-225.4
    lane merge               2941   2.8%       384   273.8   203.7  257.0-289.9   192.0-213.3

The lanes sat in the north-west beside the grid writer, 150 um from the
merge. The per-RE unit fills the centre between the banks and its middle
stages took the north strip above it, so its last stage (``group0_*``,
``group1_*``, ``order_re``) and the lanes that it feeds settled in the
free strip to the west, and the candidates' minima crossed the strip back
to the merge and packer under the LLR pins.

A placement region for the lanes' registers alone (run T) moved them east,
but the region keeps every other cell out, the lanes' own logic with it:
the registers lined the region's edge with their logic outside, the wire
length rose 7.5% and the placed slack fell to -4.5 ps. The region now holds
every cell that the netlist attributes to the lanes, 65 um wide between the
per-RE unit and the merge, and is freed once placement ends.

+------------------------------+-----------+-----------+-------------+-----------+
| Placement                    | HPWL (um) | Slack (ps)| Lanes x mean| Merge x   |
+==============================+===========+===========+=============+===========+
| No region                    | 795,358   | +11.8     | 126         | 274       |
+------------------------------+-----------+-----------+-------------+-----------+
| Lane and last-stage          | 884,705   | -4.5      | 226         | 306       |
| registers, 91 um region      |           |           |             |           |
+------------------------------+-----------+-----------+-------------+-----------+
| The same, 65 um region       | 855,264   | +8.8      | 255         | 315       |
+------------------------------+-----------+-----------+-------------+-----------+
| Every lane cell, 65 um       | 806,620   | +12.1     | 263         | 304       |
| (kept)                       |           |           |             |           |
+------------------------------+-----------+-----------+-------------+-----------+

With the region kept through the clock stage, the tree could place no
buffer inside it, and its skew rose from 16 to 52 ps (CTS-0901). Freed
after placement, the tree's own skew is 13.4 ps.

Skew and the ECO order (run U)
------------------------------

The project's clock check reads 51.6 ps of ``clk_core`` skew at SS on run U
(45.3 ps among registers alone), from the covariance read registers at
247.5 ps to the channel estimator's macros at 299.2 ps, against 34.1 ps on
run Q. The tree builder reports 13.4 ps before routing; the rest comes
with the routed clock wires across the gated branches. Since the skew serves
only the paths between registers, which sign-off times with the built
tree, the specification now holds it to 60 ps at SS from the timing that it
serves, and every path meets setup and hold.

The flow's own routed timing report, now in CI, found the functional mode
14 ps short after the ECO::

    u_descriptor_queue.port_word[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  898.2  912.1  -13.9 (VIOLATED)

The shift-mode round, which ran after the functional one, had added hold
buffers on the descriptor port's paths (four BUFx2 on ``port_word[24]``).
With the shift round first and the functional round after it, both modes
close:

+----------------------+-------------+------------+-------------+------------+
| ECO order            | func setup  | func hold  | shift setup | shift hold |
+======================+=============+============+=============+============+
| func, then shift     | -13.9 ps    | +8.8 ps    | +3053 ps    | +8.8 ps    |
+----------------------+-------------+------------+-------------+------------+
| shift, then func     | +3.7 ps     | +11.0 ps   | +3053 ps    | +11.0 ps   |
+----------------------+-------------+------------+-------------+------------+

Figures are the flow's own extraction of the final layout (``make
routed-gate``), each the worse of SS and FF. Run U has 0 router violations
and 964,294 um of signal wire.

Not run on runs S to U: the whole sign-off (power and IR drop with the
gated macros are judged by the next whole run).
