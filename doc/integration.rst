Blencathra-IAD integration notes
================================

The block is delivered as a routed database on the seven-layer stack (M1 to
M7) with its GDS, netlist, parasitics, timing models and abstract. This page
gives what you need to place it in the chip: the pin order that the
neighbours must match, the supply assumption behind the IR-drop figures, and
the clocks, resets and test ports as the chip must drive them.

Views
-----

``make views`` writes the hand-off views to ``build/flow/final/views/`` from
the routed database, each corner in a session of its own.

+-------------------------+-------------------------------------------------------+
| File                    | Contents                                              |
+=========================+=======================================================+
| ``iad.gds``             | Layout on the seven-layer map, SRAM macros as empty   |
| (in ``final/``)         | cells named ``fakeram_256x128`` and ``fakeram_256x64``|
+-------------------------+-------------------------------------------------------+
| ``iad.def``,            | Routed DEF and database (in ``final/``)               |
| ``iad.odb``             |                                                       |
+-------------------------+-------------------------------------------------------+
| ``iad.lef``             | Abstract with pins and obstructions                   |
+-------------------------+-------------------------------------------------------+
| ``iad_slow.lib``,       | Timing models at SS and FF, written from constraints  |
| ``iad_fast.lib``        | without driving cells                                 |
+-------------------------+-------------------------------------------------------+
| ``iad_slow.spef``,      | Extracted parasitics                                  |
| ``iad_fast.spef``       |                                                       |
+-------------------------+-------------------------------------------------------+
| ``iad.v``               | Netlist without fill and taps                         |
+-------------------------+-------------------------------------------------------+
| ``iad_func.sdc``        | Functional constraints as the timer read them         |
+-------------------------+-------------------------------------------------------+

North-edge pin order
--------------------

The three wide interfaces sit on the north edge on M5, in the order of the
neighbours' pins. From west to east the order is:

+-------+-------------------------------------------------------------+
| Group | Pins, west to east                                          |
+=======+=============================================================+
| Grid  | ``grid_data[0]`` to ``grid_data[127]``, ``grid_valid``,     |
|       | ``grid_first``, ``grid_slot[0]`` to ``grid_slot[4]``,       |
|       | ``grid_ready``                                              |
+-------+-------------------------------------------------------------+
| Desc  | ``desc_data[0]`` to ``desc_data[63]``, ``desc_valid``,      |
|       | ``desc_ready``                                              |
+-------+-------------------------------------------------------------+
| LLR   | ``llr_data[0]`` to ``llr_data[127]``, ``llr_valid``,        |
|       | ``llr_first``, ``llr_last``, ``llr_ready``                  |
+-------+-------------------------------------------------------------+

The grid group lies over the grid bank, the descriptor group between the
banks and the LLR group over the channel bank. The floorplan check fails a
layout whose north pins are out of this order. The ring ports,
``clk_ring`` and ``rst_ring_n`` are on the west edge on M4 above the grid
bank, and ``clk_core``, ``rst_core_n`` and the scan ports at the south
centre on M5.

Supply
------

The block's supply pins are its M7 straps, VDD and VSS in pairs at a pitch
of 10.8 um. The IR-drop figures assume that the chip feeds each rail at
points on these straps on a 50 um lattice, with the VSS lattice 25 um east
of the VDD lattice, as the chip's supply comes down on M7. The points are
listed in the sign-off configuration under ``[power]``. A feed that is
sparser than this lattice gives more drop than the block's figure, and the
chip's own drop adds to it. Nothing of the block lies on M8, M9, V7 or V8.

Clocks and resets
-----------------

``clk_core`` runs at 1.45 GHz and ``clk_ring`` at 250 MHz, asynchronous to
each other. Both resets are asynchronous, active low, and must be held for at
least 20 ns and eight cycles of each clock (see the interface document).
``scan_mode`` and ``scan_en`` must be held low in functional operation. In
scan shift both clocks come from the tester in phase at up to 100 MHz.
