Blencathra-IAD release notes
============================

Release 2.1
-----------

Release 2.1 is release 2.0's block laid out again with the gaps between
stacked macros kept empty, as the specification's floorplan has them. The
RTL, constraints, outline, pins and power grid are those of release 2.0.
Its figures come from ``make signoff`` on a clean checkout of commit
351083b (Run 17: the gaps between stacked macros kept empty). The release
bars (``signoff run --release``) have not been run on it.

What changed
~~~~~~~~~~~~

- Placement keeps the hard blockages over the three gaps between stacked
  256x64 macros through every stage and cuts the gaps' rows after global
  placement, so no cell, tap or fill stands there. Release 2.0's layout had
  eight logic cells in the gaps, two of them clock buffers.
- The floorplan check fails on any cell in a gap between stacked macros,
  and its self-test plants one.
- The documents state how the resets act (at clock edges only, with both
  clocks running), when the first ring word and ``DROP_COUNT`` may follow a
  ring reset, and several outcomes that the interface left open.

What is signed off
~~~~~~~~~~~~~~~~~~

The whole run of ``make signoff`` on commit 351083b ends in SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels and faults do not
apply, and ``record`` wrote ``runs/signoff.csv``): worst setup slack
+10.8 ps at SS, worst hold slack +8.0 ps at FF, port-register skew 7.0 ps
against 34.5 ps, worst slew 305 ps at SS and 309 ps at FF against 320 ps,
DRC (on 214 of 1,066 windows), LVS, routing, gate-level simulation (24 of
24), equivalence, coverage (99.5% and 99.3%) and mutants (27 of 30, and
18 of 20 control). Power on the workload is 148.1 mW, and the static drop
is 17.8 mV (2.83%) on VDD and 17.3 mV (2.74%) on VSS against 3%. The
layout checks read SLVT 33.5% against 35% (28.0% in release 2.0, since the
routed ECO ended at +5.2 ps and the threshold recovery, which keeps 9 ps,
swapped no cell), ``clk_core`` skew 36.3 ps at SS and 214,641 standard
cells at 63.3% utilization.

Release 2.0
-----------

Release 2.0 builds the block at eight candidate lanes in a new outline, with
the static drop inside 3% on both rails. Its figures come from ``make
signoff`` on a clean checkout of commit 25c23b7 with an empty build
folder (Run 16: release 2.0). The release bars (``signoff run --release``)
have not been run on it yet. The RTL is frozen at commit 25f565f, which sets
the lane count to 8, and the outline with it. Commit f38a2bb, the last of
release 1.3, still builds the block at one lane.

What changed
~~~~~~~~~~~~

- Eight lanes, within the requirements' range of 6 to 20. A full slot at
  512 candidates per RE takes 283.9 us against the 500 us that HARQ
  feedback leaves (2.27 ms at one lane), and every candidate count up to
  512 sustains the full band. The packer's credits come back 6 cycles
  before they are needed, so eight lanes do not stall (design review L4
  to L10).
- The block synthesizes to 178,785 cells (105,990 at one lane), against
  1.5 x 150,000, and places 210,863 standard cells at 63.0% utilization.
- A new outline: a core of 403.92 x 252.72 um (die 408.24 x 257.04 um),
  1.6:1 at 60% planned fill. The channel bank lies in one row at the
  south-east, each lane in a strip of its own above it, lane 0 beside the
  per-RE unit and lane 7 under the packer, and the merge and packer under
  the LLR pins. The north-edge streams keep the neighbours' order: the
  grid stream over the grid bank, the descriptor over 50 um beside it and
  the LLR stream over the last 100 um. The ring pins stay on the west
  edge, ``clk_core`` and ``rst_core_n`` lie at the south between the banks,
  and the scan ports on the east edge. The integration notes' pin table
  follows the new layout.
- The power grid is designed against the feed lattice: M6 pairs through the
  feed rows and one more strap of each net beside each of them, one more
  strap in every other pitch (VDD over the whole core, VSS over the rows),
  two-cut stacks from the rails, and the channel bank's 4 mW slots on the
  VDD columns. The grid takes 19.4% of the M6 tracks and 26.4% of the M7
  tracks. The gaps between stacked macros were meant to hold no cell, but
  placement lifted their blockages, and the layout of release 2.0 has eight
  logic cells in them, two of them clock buffers (release 2.1 mends this).
- The routed ECO repairs the functional mode at high effort and then gives
  back to LVT the SLVT cells whose slack it did not need (SLVT 28.0%).
- A second bench checks that no macro sees a clock edge while its enable
  is low; unit benches at eight lanes answer the top-level bench's
  surviving mutants 12, 27 and 29.
- The sign-off configuration takes the new lock: lanes 6 to 20, the slot
  goal ``slot_detect_us_512`` and the size bound of 1.5 x 150,000 cells.

What is signed off
~~~~~~~~~~~~~~~~~~

The block is signed off: the whole run of ``make signoff`` on a clean
checkout of commit 25c23b7 ends in SIGNOFF PASS (28 checks passed; frozen,
antenna, rebuilt, levels and faults do not apply, and ``record`` wrote
``runs/signoff.csv``).
Its checks include timing in both modes at SS, TT and FF (worst setup slack
+13.9 ps, worst hold slack +9.2 ps), the port-register skew
(10.7 ps against 34.5 ps), electrical limits (worst slew 299 ps at SS and 303 ps at FF against 320 ps),
constraints and exceptions, crossings, routing, DRC (on 214 of 1,066
windows), LVS, gate-level simulation (24 of 24), the equivalence of the final
netlist with the RTL, coverage (99.5% and 99.3%) and mutants (27 of 30, and 18 of 20 control). Power on
the workload is 146.9 mW, and the static drop is 17.0 mV (2.69%) on VDD and
16.8 mV (2.67%) on VSS against 3%. The project's own checks and self-tests passed on the
same layout (Run 16).

Open items
~~~~~~~~~~

+-----------------------------+--------------------------------------+-------------------------------------------+
| Item                        | Figure                               | Cause and state                           |
+=============================+======================================+===========================================+
| Release bars                | not run                              | ``signoff run --release`` needs a run of  |
|                             |                                      | its own after the record (2 h 30 min);    |
|                             |                                      | the next run on this layout               |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Mutants of the top-level    | 27 of 30 caught (29 of 30 in release | Survivors 12, 27 and 29 are answered by   |
| bench                       | 1.3, another draw)                   | unit-bench tests, which sign-off does not |
|                             |                                      | count                                     |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Control mutants             | 18 of 20 caught                      | Survivors 90 and 104 load job registers   |
|                             |                                      | that the scheduler holds; equivalent at   |
|                             |                                      | the top level by reasoning only           |
+-----------------------------+--------------------------------------+-------------------------------------------+

Release 1.3
-----------

Release 1.3 clamps the covariance residual to 16 bits instead of 14, which
closes the last bit-error limit of the specification (design review D3).
Its figures come from ``make signoff`` on a clean checkout of commit
6e325e8 (Run 14: the 16-bit covariance residual). The RTL is frozen at
commit 863f31f, and the outline is that of release 1.2. Commit f38a2bb, the
last of release 1.3, builds it at one lane; later commits build the block
at eight lanes in a new outline.

What changed
~~~~~~~~~~~~

- The residual keeps the grid's 16 bits, the covariance accumulators have
  30 and 31 bits, and the word's exponent ``x`` runs to 8 in bits 58 to 61.
  The per-RE unit's expansion, fold and normalization widen to match. The
  pipelines keep their cycle counts.
- The model check meets all 14 limits at 30 dB. Setting 13, the grid 12 dB
  above the nominal power, reads 4.0e-3 against 4e-2 (4.2e-2 in release
  1.2).
- The case ``full_scale`` gains a slot whose residuals pass 14 bits, with
  covariance words at ``x`` = 7 and 8, and the estimation and per-RE unit
  benches draw such words.
- The block synthesizes to 105,990 cells (103,916) and places 124,619
  standard cells at 63.6% utilization in the same outline.
- The ring pins on the west edge moved by about 3 um with the new netlist,
  and the integration notes' pin table follows them.

What is signed off
~~~~~~~~~~~~~~~~~~

Nothing is signed off as a whole: the whole run ends in SIGNOFF OPEN (27
passed, ir open). Every other check of the ``signoff`` command passed on the
layout of 6e325e8: timing in both modes at SS, TT and FF (worst setup slack
+10.2 ps, worst hold slack +4.5 ps), the clock trees and port-register skew
(13.0 ps), electrical limits, constraints and exceptions, crossings,
routing, DRC, LVS, gate-level simulation (24 of 24), the equivalence of the
final netlist with the RTL, coverage (99.4% and 99.1%) and mutants (29 of 30,
18 of 20 control). Power on the workload is 103.4 mW.

Open items
~~~~~~~~~~

+-----------------------------+--------------------------------------+-------------------------------------------+
| Item                        | Figure                               | Cause and state                           |
+=============================+======================================+===========================================+
| Static IR drop on VSS       | 4.38% (27.6 mV) at SS against 3%     | Fixed macro power carried sideways on M6  |
|                             |                                      | to feed columns 23 um away at the east    |
|                             |                                      | macro column; three attempts made         |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Control mutants             | 18 of 20 caught (20 in release 1.0)  | Two survivors load job registers that the |
|                             |                                      | scheduler holds; no test answers them     |
+-----------------------------+--------------------------------------+-------------------------------------------+

Release 1.2
-----------

Release 1.2 evens out the ``clk_core`` tree once it is built, which closes
the clock skew and the port-register skew of release 1.1. Its layout
figures come from ``make signoff`` on a clean checkout of commit 275a664
(Run 13: the core tree evened out after the macros' gates are hung). The
RTL and the outline are those of release 1.1.

What changed
~~~~~~~~~~~~

- The tree stage evens out the built trees once the macros' gates are hung
  on them. ``clk_core`` skew at SS falls from 75.4 to 36.8 ps and the
  port-register skew in the functional mode from 40.5 to 11.2 ps.
- The testbench case ``full_scale`` drives the grid near full scale, so
  that the channel estimator's saturation of the grid less the DMRS term
  acts; the control mutants caught rise from 17 to 18 of 20.
- The testbench run ``transmission`` counts a whole transmission's DMRS and
  detection cycles against the bounds that the specification's throughput
  section now gives (design review D8 and D9).
- The model check gains setting 13, the grid 12 dB above the nominal power
  (design review D3), which misses its limit.
- CI runs the RTL steps beside the layout steps where the machine has
  twelve cores or more.

What is signed off
~~~~~~~~~~~~~~~~~~

Nothing is signed off as a whole: the whole run ends in SIGNOFF OPEN (27
passed, ir open). Every other check of the ``signoff`` command passed on the
layout of 275a664: timing in both modes at SS, TT and FF (worst setup slack
+15.1 ps, worst hold slack +7.9 ps), the clock trees and port-register
skew, electrical limits, constraints and exceptions, crossings, routing,
DRC, LVS, gate-level simulation, the equivalence of the final netlist with
the RTL, coverage and mutants. Power on the workload is 103.8 mW.

Open items
~~~~~~~~~~

+-----------------------------+--------------------------------------+-------------------------------------------+
| Item                        | Figure                               | Cause and state                           |
+=============================+======================================+===========================================+
| Static IR drop on VSS       | 4.40% (27.7 mV) at SS against 3%     | Fixed macro power carried sideways on M6  |
|                             |                                      | to feed columns 23 um away at the east    |
|                             |                                      | macro column; three attempts made         |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Model check setting 13      | BER 4.21e-2 against 4e-2, grid at    | The covariance residual's 14-bit clamp    |
|                             | +12 dB                               | clips; no fix made                        |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Control mutants             | 18 of 20 caught (20 in release 1.0)  | Two survivors load job registers that the |
|                             |                                      | scheduler holds; no test answers them     |
+-----------------------------+--------------------------------------+-------------------------------------------+

Release 1.1
-----------

Release 1.1 carries the detection-quality change into the RTL: the
covariance word's exponent, the rounds of shared DMRS symbols and the
interferer's estimate choice, with the wider fold and whitening. Its
figures come from ``make signoff`` on a clean checkout of commit f848a73
(Run 12: the detection-quality RTL on the layout).

What changed
~~~~~~~~~~~~

- The model meets all 13 bit-error limits of the specification at 30 dB,
  against 1 of 8 in release 1.0, and the RTL's LLRs equal the model's in
  every beat of the 18 test cases, the new ``review_r13`` included (design
  review R13 and D1).
- The block synthesizes to 103,916 cells (96,533) and places 122,710
  standard cells at 63.3% utilization in the same outline.
- The timing ECO repairs setup to a 10 ps margin, since sign-off's
  extraction read the descriptor port's path into its queue's clock gate
  6.4 ps worse than the flow's.
- The macro models stop a simulation at a clock edge with the chip enable
  low, which catches a macro clock gate held open.
- The ring pins on the west edge moved 8.7 um south; the pin table in the
  integration notes is written again. No other port moved.

What is signed off
~~~~~~~~~~~~~~~~~~

Nothing is signed off as a whole: the whole run ends in SIGNOFF FAIL (26 passed, clocks failed,
ir open).
Every other check of the ``signoff`` command passed on the layout of
f848a73: timing in both modes at SS, TT and FF (worst setup slack +6.1 ps,
worst hold slack +11.7 ps), electrical limits, constraints and exceptions,
crossings, routing, DRC, LVS, gate-level simulation, the equivalence of the
final netlist with the RTL, coverage (99.3% of lines, 99.0% of branches) and
mutants (29 of 30, and 17 of 20 control). Power on the workload is
104.2 mW. The project's own checks all passed on the same commit but the
clock check (``make layout-checks``, skew 75.4 ps against 60 ps).

Open items
~~~~~~~~~~

+-----------------------------+--------------------------------------+-------------------------------------------+
| Item                        | Figure                               | Cause and state                           |
+=============================+======================================+===========================================+
| ``clk_core`` skew           | 75.4 ps at SS against 60 ps (49.3 ps | The channel estimator's gated branch      |
|                             | in release 1.0)                      | arrives latest since the rounds enlarged  |
|                             |                                      | it; not yet rebalanced                    |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Port-register skew          | two chain ends 40.5 ps from the mean | Same branch; chains 0, 1, 3 and 4 begin   |
|                             | arrival against 34.5 ps              | or end on its registers                   |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Static IR drop on VSS       | 4.41% (27.8 mV) at SS against 3%     | Fixed macro power carried sideways on M6  |
|                             |                                      | to feed columns 23 um away at the east    |
|                             |                                      | macro column; three attempts made         |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Control mutants             | 17 of 20 caught (20 in release 1.0)  | Three new survivors in the estimators; no |
|                             |                                      | test answers them yet                     |
+-----------------------------+--------------------------------------+-------------------------------------------+

Release 1.0
-----------

Release 1.0 is the ``iad`` block: one level on the ASAP7
kit with the seven-layer stack (M1 to M7), ``clk_core`` at 1.45 GHz and
``clk_ring`` at 250 MHz, one candidate lane and 27 SRAM macros. Its figures
come from the release run, a ``make signoff`` from a clean checkout of
commit 8084e4d with an empty build folder (Run 11: release run). The
commits after 8084e4d change the views' check, documents and records, and
leave the layout unchanged.

Contents
~~~~~~~~

The repository holds the RTL, the reference model with its test cases, the
testbench and unit benches, the constraints of the functional and shift
modes, the synthesis, scan, floorplan, power grid, placement, clock tree,
routing and ECO scripts, and the sign-off configuration. ``make views``
builds the hand-off views from the routed database: DEF and database, GDS,
netlists with and without physical cells, SPEF and Liberty timing models at
SS, TT and FF, an abstract LEF and the SDC of each mode (see the
integration notes). No view is committed.

What is signed off
~~~~~~~~~~~~~~~~~~

Nothing is signed off as a whole: the release run ends in SIGNOFF FAIL.
Every check of the ``signoff`` command passed on the release layout except
the static drop on VSS (open) and the record check, which failed only on the
pending row of the record that this run was the first to write, which the pending list carries. The checks that passed include
timing in both modes at SS, TT and FF (worst setup slack +3.1 ps, worst
hold slack +10.9 ps), electrical limits, constraints and exceptions,
crossings, routing, DRC, LVS, gate-level simulation, the equivalence of the
final netlist with the RTL, coverage (99.3% of lines, 99.2% of branches) and mutants (28 of 30, and 20 of
20 control).
The project's own checks under ``make signoff`` passed in the release run
but for two: the layout checks' self-test, whose SLVT and clock-tree faults
were planted wrongly (fixed since, commit 4e952b4), and the views' check,
which read the timing models without each output pin's own capacitance
(fixed since, commit 6e78976, and passing on the same views).

Open items
~~~~~~~~~~

+-----------------------------+--------------------------------------+-------------------------------------------+
| Item                        | Figure                               | Cause and state                           |
+=============================+======================================+===========================================+
| Static IR drop on VSS       | 4.45% (28.0 mV) at SS against 3%     | Fixed macro power (75 mW of 103.6 mW)     |
|                             | (VDD 2.27%, met)                     | carried sideways on M6 to feed columns 23 |
|                             |                                      | um away at the east macro column; three   |
|                             |                                      | attempts made                             |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Detection quality           | 1 of 8 bit-error limits met at 30 dB | Covariance word without a per-word        |
|                             | (two-layer QPSK without interferer   | exponent, and cross-talk between the two  |
|                             | 1.9e-2 against 5e-3)                 | transmitters' estimates; the model's fix  |
|                             |                                      | is not yet in the RTL                     |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Interferer data in the      | not measured in the bench            | Design review R13, not fixed              |
| covariance (R13)            |                                      |                                           |
+-----------------------------+--------------------------------------+-------------------------------------------+
| Surviving mutant            | 28 of 30 caught (29 before)          | A grid macro's clock gate held open       |
|                             |                                      | changes only power; no bench assertion on |
|                             |                                      | the macros' clock edges yet               |
+-----------------------------+--------------------------------------+-------------------------------------------+

The lane count of 1 was then taken as an allowance below 6 that the
requirements have since withdrawn; release 2.0 builds 8 lanes. One lane
sustains the full band at up to 64 candidates per RE.

Estimates
~~~~~~~~~

The macros have typical timing views only, derated by 10% each way, and the
power analysis counts the specification's fixed macro power. Power and IR
drop come from a simulated workload without cell delays. No ATPG pattern
set was generated.
