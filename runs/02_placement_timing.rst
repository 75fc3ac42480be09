Placed timing at the slow corner
================================

Placement is timed at SS with ideal clocks, the 5% derates, 20 ps of setup
uncertainty and the scan flip-flops in. The first placements of the whole
RTL at 8 lanes missed the period by far.

+-----------------------------------------------+----------------+---------------+--------------+
| Run                                           | Cells (synth.) | WNS (ps)      | TNS (ns)     |
+===============================================+================+===============+==============+
| A: placement with slew repair only            | 182,451        | -175.9        | -252.0       |
+-----------------------------------------------+----------------+---------------+--------------+
| B: as A, with setup repair after legalization | 190,006        | -50.0         | -43.9        |
+-----------------------------------------------+----------------+---------------+--------------+
| C: deeper lane and control pipelines,         | 187,614        | -45.1         | -25.8        |
| synthesis aimed 80 ps inside the period       |                |               |              |
+-----------------------------------------------+----------------+---------------+--------------+
| D: as C, with the per-RE unit's wide products | 190,951        | -23.1         | -9.3         |
| split into registered halves                  |                |               |              |
+-----------------------------------------------+----------------+---------------+--------------+

In run A the worst paths were the lanes' metric stage: squares, a ripple
sum of four terms and the saturation in one stage, about 25 cells deep
(``r5_e1_q`` to ``r6_metric``, 797 ps against 622 ps required). Synthesis
sizes every path to just meet its clock, so units that it reported as met
by a few picoseconds lost 100 to 150 ps to wires and buffers.

The fixes were a setup repair after legalization in the placement stage, a
synthesis target 80 ps inside the period, and deeper pipelines in the lanes
(metric, slicing multiply and r11 product split), the grid store (address
adders and grant registered a cycle earlier) and the descriptor queue
(one-hot selects). The lanes take two cycles more latency and the grid
store one, with results unchanged.

In run C every one of the worst endpoints is a wide product of the per-RE
unit (``r11_product``, ``re_u_td``, ``re_out_product``), single-stage
multiplies of about 35 by 17 bits. Run D splits them into two registered
partial products added ahead of the shift, with the same latency and
results. Its worst endpoints are still in the per-RE unit:

::

  u_whitening.r11_product[31]       640.5  663.6  -23.1 (VIOLATED)
  u_whitening.fold_product[0][33]   640.4  663.4  -23.1 (VIOLATED)
  u_whitening.out_high[0][25]       633.1  655.9  -22.8 (VIOLATED)
  u_whitening.re_dot_product[3][31] 640.2  662.9  -22.7 (VIOLATED)

Run D places 204,746 cells (taps and macros aside) at 61.4% utilization on
a core of 408.24 x 257.04 um. Placement repair turned most SLVT cells of the
netlist (43% of its cells) back to LVT, leaving 16.4% SLVT in the placed
DEF. The worst hold slack with ideal clocks is -6.4 ps, which the hold
repair after the clock tree is to mend. Run D is within 35 ps of the period,
which is the placement target.

Not checked in these runs: hold with a clock tree, routing, IR drop and the
grid's track shares.
