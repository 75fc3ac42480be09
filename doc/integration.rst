Blencathra-IAD integration notes
================================

The block is delivered as a routed database on the seven-layer stack (M1 to
M7) with its GDS, netlist, parasitics, timing models and abstract. This page
gives what you need to place it in the chip: the pin order that the
neighbours must match, the supply assumption behind the IR-drop figures, and
the clocks, resets and test ports as the chip must drive them.

Views
-----

``make views`` writes the hand-off views into ``final/views/`` under the
build folder (``build/flow/final/views/`` by default). It starts from the
routed database and rebuilds the whole folder whenever the GDS or the
constraints change. Each corner's parasitics and timing model are written in
a session that holds only that corner's Liberty, and each mode's constraints
in a session of its own. The folder is never committed.

+------------------------+----------------------------------------------------------+
| File                   | Contents                                                 |
+========================+==========================================================+
| ``iad.odb``,           | Routed database and DEF                                  |
| ``iad.def``            |                                                          |
+------------------------+----------------------------------------------------------+
| ``iad.gds``            | Layout on the seven-layer map, SRAM macros as empty      |
|                        | cells named ``fakeram_256x128`` and ``fakeram_256x64``   |
+------------------------+----------------------------------------------------------+
| ``iad.v``              | Netlist without physical cells (every master of class    |
|                        | CORE SPACER, CORE WELLTAP or ENDCAP: fill and taps)      |
+------------------------+----------------------------------------------------------+
| ``iad_physical.v``     | Netlist with every cell, power and ground connected      |
+------------------------+----------------------------------------------------------+
| ``iad_ss.spef``,       | Parasitics of the routed block. The kit has one set of   |
| ``iad_tt.spef``,       | extraction rules, so the three files hold the same       |
| ``iad_ff.spef``        | values.                                                  |
+------------------------+----------------------------------------------------------+
| ``iad_func.sdc``,      | Constraints of the functional and shift modes as the     |
| ``iad_shift.sdc``      | timer read them, port budgets resolved against this      |
|                        | layout's clock tree                                      |
+------------------------+----------------------------------------------------------+
| ``iad.lef``            | Abstract on the seven-layer stack: signal pins on their  |
|                        | layers and edges, ``VDD`` and ``VSS`` on the M7 straps,  |
|                        | obstructions over the whole block on M1 to M7            |
+------------------------+----------------------------------------------------------+
| ``iad_ss.lib``,        | Timing models of the functional mode                     |
| ``iad_tt.lib``,        |                                                          |
| ``iad_ff.lib``         |                                                          |
+------------------------+----------------------------------------------------------+
| ``model.sdc``          | The functional constraints that the models were written  |
|                        | from                                                     |
+------------------------+----------------------------------------------------------+

Timing models
~~~~~~~~~~~~~

The models are written from the functional constraints without driving
cells and without derates. A driving cell on a clock port would be counted
into every arc, and the chip applies its own drivers and derates to the
model. Each input has a setup and a hold arc against the clock of its
registers, and each output a late and an early clock-to-output arc (the
early one in the timing group with an ``sdf_cond``). Note the following
special cases:

- ``rst_core_n`` and ``rst_ring_n`` have setup arcs against both clocks and
  no hold arc. The block's bound of one core period on the reset paths has no
  Liberty form, so the chip must set it again.
- ``scan_en`` and ``scan_mode`` have no arcs, since the functional mode holds
  them at 0. ``desc_data[60]`` to ``desc_data[63]`` have none because
  nothing reads them.
- Each output pin's capacitance is the block's own wire on that port (up to
  14.3 fF on ``scan_out[5]``), and the load axis of its arcs starts there.
  The timer adds that capacitance to your net's load, so the arcs read
  right only in a tool that counts an output pin's capacitance into the net
  it drives, as OpenSTA does.

``make views-check`` compares the views with the block. The abstract's
signal pins must be exactly the ports of the RTL's top module, each on the
layer and edge and at the place that the DEF gives it, with the supply pins
inside the M7 straps of their nets and obstructions on every layer from M1
to M7. OpenSTA then times the routed block at each corner from the DEF, the
corner's parasitics and ``model.sdc``, with port delays and clock
uncertainty taken off, no input slew and 4 fF on every output. Each model's
arcs are read at the same point, with each output pin's own capacitance added
to the 4 fF. Every arc must lie within 15 ps of OpenSTA's figure, and every
figure must have its arc. ``make views-check-selftest`` shows the check
failing an abstract with a north pin moved to the south edge, one with a pin
removed, an SS model with one setup arc 30 ps late, and a TT model with the
capacitance of ``scan_out[5]`` dropped. The figures are in the record of the
layer measurements and hand-off views.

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

The grid group lies over the grid bank, the descriptor group over the
50 um east of it and the LLR group over the last 100 um of the edge, above
the packer. The floorplan check fails a layout whose north pins are out of
this order. The ring ports, ``clk_ring`` and ``rst_ring_n`` are on the
west edge on M4 above the grid bank, ``clk_core`` and ``rst_core_n`` at the
south on M5 in the 15 um between the macro banks, and the scan ports on the
east edge on M4 above the channel bank.

Pin table
---------

The table gives every pin of the routed block: the north edge in the
neighbours' order, and each other pin with its edge, layer and place.

.. pin table begin

The tables below are generated from the routed DEF by ``scripts/pin_table.py``
(``make pin-table``), and ``make pin-table-check`` fails where they differ from
the DEF. Positions are pin centres from the block's lower-left corner, in um.

North edge, west to east (334 pins):

+-------+--------------------+-------+---------+
| Order | Pin                | Layer | x       |
+=======+====================+=======+=========+
| 1     | ``grid_data[0]``   | M5    | 2.700   |
+-------+--------------------+-------+---------+
| 2     | ``grid_data[1]``   | M5    | 4.140   |
+-------+--------------------+-------+---------+
| 3     | ``grid_data[2]``   | M5    | 5.532   |
+-------+--------------------+-------+---------+
| 4     | ``grid_data[3]``   | M5    | 6.972   |
+-------+--------------------+-------+---------+
| 5     | ``grid_data[4]``   | M5    | 8.364   |
+-------+--------------------+-------+---------+
| 6     | ``grid_data[5]``   | M5    | 9.804   |
+-------+--------------------+-------+---------+
| 7     | ``grid_data[6]``   | M5    | 11.196  |
+-------+--------------------+-------+---------+
| 8     | ``grid_data[7]``   | M5    | 12.588  |
+-------+--------------------+-------+---------+
| 9     | ``grid_data[8]``   | M5    | 14.028  |
+-------+--------------------+-------+---------+
| 10    | ``grid_data[9]``   | M5    | 15.420  |
+-------+--------------------+-------+---------+
| 11    | ``grid_data[10]``  | M5    | 16.860  |
+-------+--------------------+-------+---------+
| 12    | ``grid_data[11]``  | M5    | 18.252  |
+-------+--------------------+-------+---------+
| 13    | ``grid_data[12]``  | M5    | 19.692  |
+-------+--------------------+-------+---------+
| 14    | ``grid_data[13]``  | M5    | 21.084  |
+-------+--------------------+-------+---------+
| 15    | ``grid_data[14]``  | M5    | 22.524  |
+-------+--------------------+-------+---------+
| 16    | ``grid_data[15]``  | M5    | 23.916  |
+-------+--------------------+-------+---------+
| 17    | ``grid_data[16]``  | M5    | 25.356  |
+-------+--------------------+-------+---------+
| 18    | ``grid_data[17]``  | M5    | 26.748  |
+-------+--------------------+-------+---------+
| 19    | ``grid_data[18]``  | M5    | 28.188  |
+-------+--------------------+-------+---------+
| 20    | ``grid_data[19]``  | M5    | 29.580  |
+-------+--------------------+-------+---------+
| 21    | ``grid_data[20]``  | M5    | 31.020  |
+-------+--------------------+-------+---------+
| 22    | ``grid_data[21]``  | M5    | 32.412  |
+-------+--------------------+-------+---------+
| 23    | ``grid_data[22]``  | M5    | 33.852  |
+-------+--------------------+-------+---------+
| 24    | ``grid_data[23]``  | M5    | 35.244  |
+-------+--------------------+-------+---------+
| 25    | ``grid_data[24]``  | M5    | 36.684  |
+-------+--------------------+-------+---------+
| 26    | ``grid_data[25]``  | M5    | 38.076  |
+-------+--------------------+-------+---------+
| 27    | ``grid_data[26]``  | M5    | 39.468  |
+-------+--------------------+-------+---------+
| 28    | ``grid_data[27]``  | M5    | 40.908  |
+-------+--------------------+-------+---------+
| 29    | ``grid_data[28]``  | M5    | 42.300  |
+-------+--------------------+-------+---------+
| 30    | ``grid_data[29]``  | M5    | 43.740  |
+-------+--------------------+-------+---------+
| 31    | ``grid_data[30]``  | M5    | 45.132  |
+-------+--------------------+-------+---------+
| 32    | ``grid_data[31]``  | M5    | 46.572  |
+-------+--------------------+-------+---------+
| 33    | ``grid_data[32]``  | M5    | 47.964  |
+-------+--------------------+-------+---------+
| 34    | ``grid_data[33]``  | M5    | 49.404  |
+-------+--------------------+-------+---------+
| 35    | ``grid_data[34]``  | M5    | 50.796  |
+-------+--------------------+-------+---------+
| 36    | ``grid_data[35]``  | M5    | 52.236  |
+-------+--------------------+-------+---------+
| 37    | ``grid_data[36]``  | M5    | 53.628  |
+-------+--------------------+-------+---------+
| 38    | ``grid_data[37]``  | M5    | 55.068  |
+-------+--------------------+-------+---------+
| 39    | ``grid_data[38]``  | M5    | 56.460  |
+-------+--------------------+-------+---------+
| 40    | ``grid_data[39]``  | M5    | 57.900  |
+-------+--------------------+-------+---------+
| 41    | ``grid_data[40]``  | M5    | 59.292  |
+-------+--------------------+-------+---------+
| 42    | ``grid_data[41]``  | M5    | 60.732  |
+-------+--------------------+-------+---------+
| 43    | ``grid_data[42]``  | M5    | 62.124  |
+-------+--------------------+-------+---------+
| 44    | ``grid_data[43]``  | M5    | 63.516  |
+-------+--------------------+-------+---------+
| 45    | ``grid_data[44]``  | M5    | 64.956  |
+-------+--------------------+-------+---------+
| 46    | ``grid_data[45]``  | M5    | 66.348  |
+-------+--------------------+-------+---------+
| 47    | ``grid_data[46]``  | M5    | 67.788  |
+-------+--------------------+-------+---------+
| 48    | ``grid_data[47]``  | M5    | 69.180  |
+-------+--------------------+-------+---------+
| 49    | ``grid_data[48]``  | M5    | 70.620  |
+-------+--------------------+-------+---------+
| 50    | ``grid_data[49]``  | M5    | 72.012  |
+-------+--------------------+-------+---------+
| 51    | ``grid_data[50]``  | M5    | 73.452  |
+-------+--------------------+-------+---------+
| 52    | ``grid_data[51]``  | M5    | 74.844  |
+-------+--------------------+-------+---------+
| 53    | ``grid_data[52]``  | M5    | 76.284  |
+-------+--------------------+-------+---------+
| 54    | ``grid_data[53]``  | M5    | 77.676  |
+-------+--------------------+-------+---------+
| 55    | ``grid_data[54]``  | M5    | 79.116  |
+-------+--------------------+-------+---------+
| 56    | ``grid_data[55]``  | M5    | 80.508  |
+-------+--------------------+-------+---------+
| 57    | ``grid_data[56]``  | M5    | 81.948  |
+-------+--------------------+-------+---------+
| 58    | ``grid_data[57]``  | M5    | 83.340  |
+-------+--------------------+-------+---------+
| 59    | ``grid_data[58]``  | M5    | 84.780  |
+-------+--------------------+-------+---------+
| 60    | ``grid_data[59]``  | M5    | 86.172  |
+-------+--------------------+-------+---------+
| 61    | ``grid_data[60]``  | M5    | 87.612  |
+-------+--------------------+-------+---------+
| 62    | ``grid_data[61]``  | M5    | 89.004  |
+-------+--------------------+-------+---------+
| 63    | ``grid_data[62]``  | M5    | 90.396  |
+-------+--------------------+-------+---------+
| 64    | ``grid_data[63]``  | M5    | 91.836  |
+-------+--------------------+-------+---------+
| 65    | ``grid_data[64]``  | M5    | 93.228  |
+-------+--------------------+-------+---------+
| 66    | ``grid_data[65]``  | M5    | 94.668  |
+-------+--------------------+-------+---------+
| 67    | ``grid_data[66]``  | M5    | 96.060  |
+-------+--------------------+-------+---------+
| 68    | ``grid_data[67]``  | M5    | 97.500  |
+-------+--------------------+-------+---------+
| 69    | ``grid_data[68]``  | M5    | 98.892  |
+-------+--------------------+-------+---------+
| 70    | ``grid_data[69]``  | M5    | 100.332 |
+-------+--------------------+-------+---------+
| 71    | ``grid_data[70]``  | M5    | 101.724 |
+-------+--------------------+-------+---------+
| 72    | ``grid_data[71]``  | M5    | 103.164 |
+-------+--------------------+-------+---------+
| 73    | ``grid_data[72]``  | M5    | 104.556 |
+-------+--------------------+-------+---------+
| 74    | ``grid_data[73]``  | M5    | 105.996 |
+-------+--------------------+-------+---------+
| 75    | ``grid_data[74]``  | M5    | 107.388 |
+-------+--------------------+-------+---------+
| 76    | ``grid_data[75]``  | M5    | 108.828 |
+-------+--------------------+-------+---------+
| 77    | ``grid_data[76]``  | M5    | 110.220 |
+-------+--------------------+-------+---------+
| 78    | ``grid_data[77]``  | M5    | 111.660 |
+-------+--------------------+-------+---------+
| 79    | ``grid_data[78]``  | M5    | 113.052 |
+-------+--------------------+-------+---------+
| 80    | ``grid_data[79]``  | M5    | 114.492 |
+-------+--------------------+-------+---------+
| 81    | ``grid_data[80]``  | M5    | 115.884 |
+-------+--------------------+-------+---------+
| 82    | ``grid_data[81]``  | M5    | 117.276 |
+-------+--------------------+-------+---------+
| 83    | ``grid_data[82]``  | M5    | 118.716 |
+-------+--------------------+-------+---------+
| 84    | ``grid_data[83]``  | M5    | 120.108 |
+-------+--------------------+-------+---------+
| 85    | ``grid_data[84]``  | M5    | 121.548 |
+-------+--------------------+-------+---------+
| 86    | ``grid_data[85]``  | M5    | 122.940 |
+-------+--------------------+-------+---------+
| 87    | ``grid_data[86]``  | M5    | 124.380 |
+-------+--------------------+-------+---------+
| 88    | ``grid_data[87]``  | M5    | 125.772 |
+-------+--------------------+-------+---------+
| 89    | ``grid_data[88]``  | M5    | 127.212 |
+-------+--------------------+-------+---------+
| 90    | ``grid_data[89]``  | M5    | 128.604 |
+-------+--------------------+-------+---------+
| 91    | ``grid_data[90]``  | M5    | 130.044 |
+-------+--------------------+-------+---------+
| 92    | ``grid_data[91]``  | M5    | 131.436 |
+-------+--------------------+-------+---------+
| 93    | ``grid_data[92]``  | M5    | 132.876 |
+-------+--------------------+-------+---------+
| 94    | ``grid_data[93]``  | M5    | 134.268 |
+-------+--------------------+-------+---------+
| 95    | ``grid_data[94]``  | M5    | 135.708 |
+-------+--------------------+-------+---------+
| 96    | ``grid_data[95]``  | M5    | 137.100 |
+-------+--------------------+-------+---------+
| 97    | ``grid_data[96]``  | M5    | 138.540 |
+-------+--------------------+-------+---------+
| 98    | ``grid_data[97]``  | M5    | 139.932 |
+-------+--------------------+-------+---------+
| 99    | ``grid_data[98]``  | M5    | 141.372 |
+-------+--------------------+-------+---------+
| 100   | ``grid_data[99]``  | M5    | 142.764 |
+-------+--------------------+-------+---------+
| 101   | ``grid_data[100]`` | M5    | 144.156 |
+-------+--------------------+-------+---------+
| 102   | ``grid_data[101]`` | M5    | 145.596 |
+-------+--------------------+-------+---------+
| 103   | ``grid_data[102]`` | M5    | 146.988 |
+-------+--------------------+-------+---------+
| 104   | ``grid_data[103]`` | M5    | 148.428 |
+-------+--------------------+-------+---------+
| 105   | ``grid_data[104]`` | M5    | 149.820 |
+-------+--------------------+-------+---------+
| 106   | ``grid_data[105]`` | M5    | 151.260 |
+-------+--------------------+-------+---------+
| 107   | ``grid_data[106]`` | M5    | 152.652 |
+-------+--------------------+-------+---------+
| 108   | ``grid_data[107]`` | M5    | 154.092 |
+-------+--------------------+-------+---------+
| 109   | ``grid_data[108]`` | M5    | 155.484 |
+-------+--------------------+-------+---------+
| 110   | ``grid_data[109]`` | M5    | 156.924 |
+-------+--------------------+-------+---------+
| 111   | ``grid_data[110]`` | M5    | 158.316 |
+-------+--------------------+-------+---------+
| 112   | ``grid_data[111]`` | M5    | 159.756 |
+-------+--------------------+-------+---------+
| 113   | ``grid_data[112]`` | M5    | 161.148 |
+-------+--------------------+-------+---------+
| 114   | ``grid_data[113]`` | M5    | 162.588 |
+-------+--------------------+-------+---------+
| 115   | ``grid_data[114]`` | M5    | 163.980 |
+-------+--------------------+-------+---------+
| 116   | ``grid_data[115]`` | M5    | 165.420 |
+-------+--------------------+-------+---------+
| 117   | ``grid_data[116]`` | M5    | 166.812 |
+-------+--------------------+-------+---------+
| 118   | ``grid_data[117]`` | M5    | 168.204 |
+-------+--------------------+-------+---------+
| 119   | ``grid_data[118]`` | M5    | 169.644 |
+-------+--------------------+-------+---------+
| 120   | ``grid_data[119]`` | M5    | 171.036 |
+-------+--------------------+-------+---------+
| 121   | ``grid_data[120]`` | M5    | 172.476 |
+-------+--------------------+-------+---------+
| 122   | ``grid_data[121]`` | M5    | 173.868 |
+-------+--------------------+-------+---------+
| 123   | ``grid_data[122]`` | M5    | 175.308 |
+-------+--------------------+-------+---------+
| 124   | ``grid_data[123]`` | M5    | 176.700 |
+-------+--------------------+-------+---------+
| 125   | ``grid_data[124]`` | M5    | 178.140 |
+-------+--------------------+-------+---------+
| 126   | ``grid_data[125]`` | M5    | 179.532 |
+-------+--------------------+-------+---------+
| 127   | ``grid_data[126]`` | M5    | 180.972 |
+-------+--------------------+-------+---------+
| 128   | ``grid_data[127]`` | M5    | 182.364 |
+-------+--------------------+-------+---------+
| 129   | ``grid_valid``     | M5    | 183.804 |
+-------+--------------------+-------+---------+
| 130   | ``grid_first``     | M5    | 185.196 |
+-------+--------------------+-------+---------+
| 131   | ``grid_slot[0]``   | M5    | 186.636 |
+-------+--------------------+-------+---------+
| 132   | ``grid_slot[1]``   | M5    | 188.028 |
+-------+--------------------+-------+---------+
| 133   | ``grid_slot[2]``   | M5    | 189.468 |
+-------+--------------------+-------+---------+
| 134   | ``grid_slot[3]``   | M5    | 190.860 |
+-------+--------------------+-------+---------+
| 135   | ``grid_slot[4]``   | M5    | 192.300 |
+-------+--------------------+-------+---------+
| 136   | ``grid_ready``     | M5    | 193.692 |
+-------+--------------------+-------+---------+
| 137   | ``desc_data[0]``   | M5    | 198.732 |
+-------+--------------------+-------+---------+
| 138   | ``desc_data[1]``   | M5    | 199.452 |
+-------+--------------------+-------+---------+
| 139   | ``desc_data[2]``   | M5    | 200.124 |
+-------+--------------------+-------+---------+
| 140   | ``desc_data[3]``   | M5    | 200.844 |
+-------+--------------------+-------+---------+
| 141   | ``desc_data[4]``   | M5    | 201.516 |
+-------+--------------------+-------+---------+
| 142   | ``desc_data[5]``   | M5    | 202.236 |
+-------+--------------------+-------+---------+
| 143   | ``desc_data[6]``   | M5    | 202.908 |
+-------+--------------------+-------+---------+
| 144   | ``desc_data[7]``   | M5    | 203.628 |
+-------+--------------------+-------+---------+
| 145   | ``desc_data[8]``   | M5    | 204.348 |
+-------+--------------------+-------+---------+
| 146   | ``desc_data[9]``   | M5    | 205.020 |
+-------+--------------------+-------+---------+
| 147   | ``desc_data[10]``  | M5    | 205.740 |
+-------+--------------------+-------+---------+
| 148   | ``desc_data[11]``  | M5    | 206.412 |
+-------+--------------------+-------+---------+
| 149   | ``desc_data[12]``  | M5    | 207.132 |
+-------+--------------------+-------+---------+
| 150   | ``desc_data[13]``  | M5    | 207.804 |
+-------+--------------------+-------+---------+
| 151   | ``desc_data[14]``  | M5    | 208.524 |
+-------+--------------------+-------+---------+
| 152   | ``desc_data[15]``  | M5    | 209.196 |
+-------+--------------------+-------+---------+
| 153   | ``desc_data[16]``  | M5    | 209.916 |
+-------+--------------------+-------+---------+
| 154   | ``desc_data[17]``  | M5    | 210.588 |
+-------+--------------------+-------+---------+
| 155   | ``desc_data[18]``  | M5    | 211.308 |
+-------+--------------------+-------+---------+
| 156   | ``desc_data[19]``  | M5    | 211.980 |
+-------+--------------------+-------+---------+
| 157   | ``desc_data[20]``  | M5    | 212.700 |
+-------+--------------------+-------+---------+
| 158   | ``desc_data[21]``  | M5    | 213.372 |
+-------+--------------------+-------+---------+
| 159   | ``desc_data[22]``  | M5    | 214.092 |
+-------+--------------------+-------+---------+
| 160   | ``desc_data[23]``  | M5    | 214.764 |
+-------+--------------------+-------+---------+
| 161   | ``desc_data[24]``  | M5    | 215.484 |
+-------+--------------------+-------+---------+
| 162   | ``desc_data[25]``  | M5    | 216.156 |
+-------+--------------------+-------+---------+
| 163   | ``desc_data[26]``  | M5    | 216.876 |
+-------+--------------------+-------+---------+
| 164   | ``desc_data[27]``  | M5    | 217.548 |
+-------+--------------------+-------+---------+
| 165   | ``desc_data[28]``  | M5    | 218.268 |
+-------+--------------------+-------+---------+
| 166   | ``desc_data[29]``  | M5    | 218.940 |
+-------+--------------------+-------+---------+
| 167   | ``desc_data[30]``  | M5    | 219.660 |
+-------+--------------------+-------+---------+
| 168   | ``desc_data[31]``  | M5    | 220.332 |
+-------+--------------------+-------+---------+
| 169   | ``desc_data[32]``  | M5    | 221.052 |
+-------+--------------------+-------+---------+
| 170   | ``desc_data[33]``  | M5    | 221.772 |
+-------+--------------------+-------+---------+
| 171   | ``desc_data[34]``  | M5    | 222.444 |
+-------+--------------------+-------+---------+
| 172   | ``desc_data[35]``  | M5    | 223.164 |
+-------+--------------------+-------+---------+
| 173   | ``desc_data[36]``  | M5    | 223.836 |
+-------+--------------------+-------+---------+
| 174   | ``desc_data[37]``  | M5    | 224.556 |
+-------+--------------------+-------+---------+
| 175   | ``desc_data[38]``  | M5    | 225.228 |
+-------+--------------------+-------+---------+
| 176   | ``desc_data[39]``  | M5    | 225.948 |
+-------+--------------------+-------+---------+
| 177   | ``desc_data[40]``  | M5    | 226.620 |
+-------+--------------------+-------+---------+
| 178   | ``desc_data[41]``  | M5    | 227.340 |
+-------+--------------------+-------+---------+
| 179   | ``desc_data[42]``  | M5    | 228.012 |
+-------+--------------------+-------+---------+
| 180   | ``desc_data[43]``  | M5    | 228.732 |
+-------+--------------------+-------+---------+
| 181   | ``desc_data[44]``  | M5    | 229.404 |
+-------+--------------------+-------+---------+
| 182   | ``desc_data[45]``  | M5    | 230.124 |
+-------+--------------------+-------+---------+
| 183   | ``desc_data[46]``  | M5    | 230.796 |
+-------+--------------------+-------+---------+
| 184   | ``desc_data[47]``  | M5    | 231.516 |
+-------+--------------------+-------+---------+
| 185   | ``desc_data[48]``  | M5    | 232.188 |
+-------+--------------------+-------+---------+
| 186   | ``desc_data[49]``  | M5    | 232.908 |
+-------+--------------------+-------+---------+
| 187   | ``desc_data[50]``  | M5    | 233.580 |
+-------+--------------------+-------+---------+
| 188   | ``desc_data[51]``  | M5    | 234.300 |
+-------+--------------------+-------+---------+
| 189   | ``desc_data[52]``  | M5    | 234.972 |
+-------+--------------------+-------+---------+
| 190   | ``desc_data[53]``  | M5    | 235.692 |
+-------+--------------------+-------+---------+
| 191   | ``desc_data[54]``  | M5    | 236.364 |
+-------+--------------------+-------+---------+
| 192   | ``desc_data[55]``  | M5    | 237.084 |
+-------+--------------------+-------+---------+
| 193   | ``desc_data[56]``  | M5    | 237.756 |
+-------+--------------------+-------+---------+
| 194   | ``desc_data[57]``  | M5    | 238.476 |
+-------+--------------------+-------+---------+
| 195   | ``desc_data[58]``  | M5    | 239.196 |
+-------+--------------------+-------+---------+
| 196   | ``desc_data[59]``  | M5    | 239.868 |
+-------+--------------------+-------+---------+
| 197   | ``desc_data[60]``  | M5    | 240.588 |
+-------+--------------------+-------+---------+
| 198   | ``desc_data[61]``  | M5    | 241.260 |
+-------+--------------------+-------+---------+
| 199   | ``desc_data[62]``  | M5    | 241.980 |
+-------+--------------------+-------+---------+
| 200   | ``desc_data[63]``  | M5    | 242.652 |
+-------+--------------------+-------+---------+
| 201   | ``desc_valid``     | M5    | 243.372 |
+-------+--------------------+-------+---------+
| 202   | ``desc_ready``     | M5    | 244.044 |
+-------+--------------------+-------+---------+
| 203   | ``llr_data[0]``    | M5    | 310.620 |
+-------+--------------------+-------+---------+
| 204   | ``llr_data[1]``    | M5    | 311.340 |
+-------+--------------------+-------+---------+
| 205   | ``llr_data[2]``    | M5    | 312.060 |
+-------+--------------------+-------+---------+
| 206   | ``llr_data[3]``    | M5    | 312.780 |
+-------+--------------------+-------+---------+
| 207   | ``llr_data[4]``    | M5    | 313.500 |
+-------+--------------------+-------+---------+
| 208   | ``llr_data[5]``    | M5    | 314.220 |
+-------+--------------------+-------+---------+
| 209   | ``llr_data[6]``    | M5    | 314.988 |
+-------+--------------------+-------+---------+
| 210   | ``llr_data[7]``    | M5    | 315.708 |
+-------+--------------------+-------+---------+
| 211   | ``llr_data[8]``    | M5    | 316.428 |
+-------+--------------------+-------+---------+
| 212   | ``llr_data[9]``    | M5    | 317.148 |
+-------+--------------------+-------+---------+
| 213   | ``llr_data[10]``   | M5    | 317.868 |
+-------+--------------------+-------+---------+
| 214   | ``llr_data[11]``   | M5    | 318.588 |
+-------+--------------------+-------+---------+
| 215   | ``llr_data[12]``   | M5    | 319.308 |
+-------+--------------------+-------+---------+
| 216   | ``llr_data[13]``   | M5    | 320.076 |
+-------+--------------------+-------+---------+
| 217   | ``llr_data[14]``   | M5    | 320.796 |
+-------+--------------------+-------+---------+
| 218   | ``llr_data[15]``   | M5    | 321.516 |
+-------+--------------------+-------+---------+
| 219   | ``llr_data[16]``   | M5    | 322.236 |
+-------+--------------------+-------+---------+
| 220   | ``llr_data[17]``   | M5    | 322.956 |
+-------+--------------------+-------+---------+
| 221   | ``llr_data[18]``   | M5    | 323.676 |
+-------+--------------------+-------+---------+
| 222   | ``llr_data[19]``   | M5    | 324.444 |
+-------+--------------------+-------+---------+
| 223   | ``llr_data[20]``   | M5    | 325.164 |
+-------+--------------------+-------+---------+
| 224   | ``llr_data[21]``   | M5    | 325.884 |
+-------+--------------------+-------+---------+
| 225   | ``llr_data[22]``   | M5    | 326.604 |
+-------+--------------------+-------+---------+
| 226   | ``llr_data[23]``   | M5    | 327.324 |
+-------+--------------------+-------+---------+
| 227   | ``llr_data[24]``   | M5    | 328.044 |
+-------+--------------------+-------+---------+
| 228   | ``llr_data[25]``   | M5    | 328.764 |
+-------+--------------------+-------+---------+
| 229   | ``llr_data[26]``   | M5    | 329.532 |
+-------+--------------------+-------+---------+
| 230   | ``llr_data[27]``   | M5    | 330.252 |
+-------+--------------------+-------+---------+
| 231   | ``llr_data[28]``   | M5    | 330.972 |
+-------+--------------------+-------+---------+
| 232   | ``llr_data[29]``   | M5    | 331.692 |
+-------+--------------------+-------+---------+
| 233   | ``llr_data[30]``   | M5    | 332.412 |
+-------+--------------------+-------+---------+
| 234   | ``llr_data[31]``   | M5    | 333.132 |
+-------+--------------------+-------+---------+
| 235   | ``llr_data[32]``   | M5    | 333.900 |
+-------+--------------------+-------+---------+
| 236   | ``llr_data[33]``   | M5    | 334.620 |
+-------+--------------------+-------+---------+
| 237   | ``llr_data[34]``   | M5    | 335.340 |
+-------+--------------------+-------+---------+
| 238   | ``llr_data[35]``   | M5    | 336.060 |
+-------+--------------------+-------+---------+
| 239   | ``llr_data[36]``   | M5    | 336.780 |
+-------+--------------------+-------+---------+
| 240   | ``llr_data[37]``   | M5    | 337.500 |
+-------+--------------------+-------+---------+
| 241   | ``llr_data[38]``   | M5    | 338.220 |
+-------+--------------------+-------+---------+
| 242   | ``llr_data[39]``   | M5    | 338.988 |
+-------+--------------------+-------+---------+
| 243   | ``llr_data[40]``   | M5    | 339.708 |
+-------+--------------------+-------+---------+
| 244   | ``llr_data[41]``   | M5    | 340.428 |
+-------+--------------------+-------+---------+
| 245   | ``llr_data[42]``   | M5    | 341.148 |
+-------+--------------------+-------+---------+
| 246   | ``llr_data[43]``   | M5    | 341.868 |
+-------+--------------------+-------+---------+
| 247   | ``llr_data[44]``   | M5    | 342.588 |
+-------+--------------------+-------+---------+
| 248   | ``llr_data[45]``   | M5    | 343.308 |
+-------+--------------------+-------+---------+
| 249   | ``llr_data[46]``   | M5    | 344.076 |
+-------+--------------------+-------+---------+
| 250   | ``llr_data[47]``   | M5    | 344.796 |
+-------+--------------------+-------+---------+
| 251   | ``llr_data[48]``   | M5    | 345.516 |
+-------+--------------------+-------+---------+
| 252   | ``llr_data[49]``   | M5    | 346.236 |
+-------+--------------------+-------+---------+
| 253   | ``llr_data[50]``   | M5    | 346.956 |
+-------+--------------------+-------+---------+
| 254   | ``llr_data[51]``   | M5    | 347.676 |
+-------+--------------------+-------+---------+
| 255   | ``llr_data[52]``   | M5    | 348.444 |
+-------+--------------------+-------+---------+
| 256   | ``llr_data[53]``   | M5    | 349.164 |
+-------+--------------------+-------+---------+
| 257   | ``llr_data[54]``   | M5    | 349.884 |
+-------+--------------------+-------+---------+
| 258   | ``llr_data[55]``   | M5    | 350.604 |
+-------+--------------------+-------+---------+
| 259   | ``llr_data[56]``   | M5    | 351.324 |
+-------+--------------------+-------+---------+
| 260   | ``llr_data[57]``   | M5    | 352.044 |
+-------+--------------------+-------+---------+
| 261   | ``llr_data[58]``   | M5    | 352.764 |
+-------+--------------------+-------+---------+
| 262   | ``llr_data[59]``   | M5    | 353.532 |
+-------+--------------------+-------+---------+
| 263   | ``llr_data[60]``   | M5    | 354.252 |
+-------+--------------------+-------+---------+
| 264   | ``llr_data[61]``   | M5    | 354.972 |
+-------+--------------------+-------+---------+
| 265   | ``llr_data[62]``   | M5    | 355.692 |
+-------+--------------------+-------+---------+
| 266   | ``llr_data[63]``   | M5    | 356.412 |
+-------+--------------------+-------+---------+
| 267   | ``llr_data[64]``   | M5    | 357.132 |
+-------+--------------------+-------+---------+
| 268   | ``llr_data[65]``   | M5    | 357.900 |
+-------+--------------------+-------+---------+
| 269   | ``llr_data[66]``   | M5    | 358.620 |
+-------+--------------------+-------+---------+
| 270   | ``llr_data[67]``   | M5    | 359.340 |
+-------+--------------------+-------+---------+
| 271   | ``llr_data[68]``   | M5    | 360.060 |
+-------+--------------------+-------+---------+
| 272   | ``llr_data[69]``   | M5    | 360.780 |
+-------+--------------------+-------+---------+
| 273   | ``llr_data[70]``   | M5    | 361.500 |
+-------+--------------------+-------+---------+
| 274   | ``llr_data[71]``   | M5    | 362.220 |
+-------+--------------------+-------+---------+
| 275   | ``llr_data[72]``   | M5    | 362.988 |
+-------+--------------------+-------+---------+
| 276   | ``llr_data[73]``   | M5    | 363.708 |
+-------+--------------------+-------+---------+
| 277   | ``llr_data[74]``   | M5    | 364.428 |
+-------+--------------------+-------+---------+
| 278   | ``llr_data[75]``   | M5    | 365.148 |
+-------+--------------------+-------+---------+
| 279   | ``llr_data[76]``   | M5    | 365.868 |
+-------+--------------------+-------+---------+
| 280   | ``llr_data[77]``   | M5    | 366.588 |
+-------+--------------------+-------+---------+
| 281   | ``llr_data[78]``   | M5    | 367.308 |
+-------+--------------------+-------+---------+
| 282   | ``llr_data[79]``   | M5    | 368.076 |
+-------+--------------------+-------+---------+
| 283   | ``llr_data[80]``   | M5    | 368.796 |
+-------+--------------------+-------+---------+
| 284   | ``llr_data[81]``   | M5    | 369.516 |
+-------+--------------------+-------+---------+
| 285   | ``llr_data[82]``   | M5    | 370.236 |
+-------+--------------------+-------+---------+
| 286   | ``llr_data[83]``   | M5    | 370.956 |
+-------+--------------------+-------+---------+
| 287   | ``llr_data[84]``   | M5    | 371.676 |
+-------+--------------------+-------+---------+
| 288   | ``llr_data[85]``   | M5    | 372.444 |
+-------+--------------------+-------+---------+
| 289   | ``llr_data[86]``   | M5    | 373.164 |
+-------+--------------------+-------+---------+
| 290   | ``llr_data[87]``   | M5    | 373.884 |
+-------+--------------------+-------+---------+
| 291   | ``llr_data[88]``   | M5    | 374.604 |
+-------+--------------------+-------+---------+
| 292   | ``llr_data[89]``   | M5    | 375.324 |
+-------+--------------------+-------+---------+
| 293   | ``llr_data[90]``   | M5    | 376.044 |
+-------+--------------------+-------+---------+
| 294   | ``llr_data[91]``   | M5    | 376.764 |
+-------+--------------------+-------+---------+
| 295   | ``llr_data[92]``   | M5    | 377.532 |
+-------+--------------------+-------+---------+
| 296   | ``llr_data[93]``   | M5    | 378.252 |
+-------+--------------------+-------+---------+
| 297   | ``llr_data[94]``   | M5    | 378.972 |
+-------+--------------------+-------+---------+
| 298   | ``llr_data[95]``   | M5    | 379.692 |
+-------+--------------------+-------+---------+
| 299   | ``llr_data[96]``   | M5    | 380.412 |
+-------+--------------------+-------+---------+
| 300   | ``llr_data[97]``   | M5    | 381.132 |
+-------+--------------------+-------+---------+
| 301   | ``llr_data[98]``   | M5    | 381.900 |
+-------+--------------------+-------+---------+
| 302   | ``llr_data[99]``   | M5    | 382.620 |
+-------+--------------------+-------+---------+
| 303   | ``llr_data[100]``  | M5    | 383.340 |
+-------+--------------------+-------+---------+
| 304   | ``llr_data[101]``  | M5    | 384.060 |
+-------+--------------------+-------+---------+
| 305   | ``llr_data[102]``  | M5    | 384.780 |
+-------+--------------------+-------+---------+
| 306   | ``llr_data[103]``  | M5    | 385.500 |
+-------+--------------------+-------+---------+
| 307   | ``llr_data[104]``  | M5    | 386.220 |
+-------+--------------------+-------+---------+
| 308   | ``llr_data[105]``  | M5    | 386.988 |
+-------+--------------------+-------+---------+
| 309   | ``llr_data[106]``  | M5    | 387.708 |
+-------+--------------------+-------+---------+
| 310   | ``llr_data[107]``  | M5    | 388.428 |
+-------+--------------------+-------+---------+
| 311   | ``llr_data[108]``  | M5    | 389.148 |
+-------+--------------------+-------+---------+
| 312   | ``llr_data[109]``  | M5    | 389.868 |
+-------+--------------------+-------+---------+
| 313   | ``llr_data[110]``  | M5    | 390.588 |
+-------+--------------------+-------+---------+
| 314   | ``llr_data[111]``  | M5    | 391.308 |
+-------+--------------------+-------+---------+
| 315   | ``llr_data[112]``  | M5    | 392.076 |
+-------+--------------------+-------+---------+
| 316   | ``llr_data[113]``  | M5    | 392.796 |
+-------+--------------------+-------+---------+
| 317   | ``llr_data[114]``  | M5    | 393.516 |
+-------+--------------------+-------+---------+
| 318   | ``llr_data[115]``  | M5    | 394.236 |
+-------+--------------------+-------+---------+
| 319   | ``llr_data[116]``  | M5    | 394.956 |
+-------+--------------------+-------+---------+
| 320   | ``llr_data[117]``  | M5    | 395.676 |
+-------+--------------------+-------+---------+
| 321   | ``llr_data[118]``  | M5    | 396.444 |
+-------+--------------------+-------+---------+
| 322   | ``llr_data[119]``  | M5    | 397.164 |
+-------+--------------------+-------+---------+
| 323   | ``llr_data[120]``  | M5    | 397.884 |
+-------+--------------------+-------+---------+
| 324   | ``llr_data[121]``  | M5    | 398.604 |
+-------+--------------------+-------+---------+
| 325   | ``llr_data[122]``  | M5    | 399.324 |
+-------+--------------------+-------+---------+
| 326   | ``llr_data[123]``  | M5    | 400.044 |
+-------+--------------------+-------+---------+
| 327   | ``llr_data[124]``  | M5    | 400.764 |
+-------+--------------------+-------+---------+
| 328   | ``llr_data[125]``  | M5    | 401.532 |
+-------+--------------------+-------+---------+
| 329   | ``llr_data[126]``  | M5    | 402.252 |
+-------+--------------------+-------+---------+
| 330   | ``llr_data[127]``  | M5    | 402.972 |
+-------+--------------------+-------+---------+
| 331   | ``llr_valid``      | M5    | 403.692 |
+-------+--------------------+-------+---------+
| 332   | ``llr_first``      | M5    | 404.412 |
+-------+--------------------+-------+---------+
| 333   | ``llr_last``       | M5    | 405.132 |
+-------+--------------------+-------+---------+
| 334   | ``llr_ready``      | M5    | 405.900 |
+-------+--------------------+-------+---------+

Other edges, the west edge from south to north, the south edge from west to east and the east edge from south to north (72 pins):

+-----------------------+-------+-------+---------+---------+
| Pin                   | Side  | Layer | x       | y       |
+=======================+=======+=======+=========+=========+
| ``clk_ring``          | west  | M4    | 0.042   | 198.732 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[2]``   | west  | M4    | 0.042   | 198.828 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[4]``   | west  | M4    | 0.042   | 198.924 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[10]``  | west  | M4    | 0.042   | 199.020 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[8]``   | west  | M4    | 0.042   | 199.116 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[9]``   | west  | M4    | 0.042   | 199.212 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[11]``  | west  | M4    | 0.042   | 199.308 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[5]``   | west  | M4    | 0.042   | 199.404 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[12]``  | west  | M4    | 0.042   | 199.500 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[5]``  | west  | M4    | 0.042   | 199.596 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[4]``  | west  | M4    | 0.042   | 199.692 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[6]``   | west  | M4    | 0.042   | 199.788 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[7]``   | west  | M4    | 0.042   | 199.884 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[3]``   | west  | M4    | 0.042   | 199.980 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[12]`` | west  | M4    | 0.042   | 200.076 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[1]``  | west  | M4    | 0.042   | 200.172 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[11]`` | west  | M4    | 0.042   | 200.268 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[9]``  | west  | M4    | 0.042   | 200.364 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[8]``  | west  | M4    | 0.042   | 200.460 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[10]`` | west  | M4    | 0.042   | 200.556 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[7]``  | west  | M4    | 0.042   | 200.652 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[6]``  | west  | M4    | 0.042   | 200.748 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[3]``  | west  | M4    | 0.042   | 200.844 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[2]``  | west  | M4    | 0.042   | 200.940 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[0]``  | west  | M4    | 0.042   | 201.036 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[0]``   | west  | M4    | 0.042   | 201.132 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[1]``   | west  | M4    | 0.042   | 201.228 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[13]``  | west  | M4    | 0.042   | 201.516 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[15]``  | west  | M4    | 0.042   | 201.612 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_data[14]``  | west  | M4    | 0.042   | 201.708 |
+-----------------------+-------+-------+---------+---------+
| ``ring_in_valid``     | west  | M4    | 0.042   | 201.804 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[13]`` | west  | M4    | 0.042   | 201.900 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[14]`` | west  | M4    | 0.042   | 201.996 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_data[15]`` | west  | M4    | 0.042   | 202.092 |
+-----------------------+-------+-------+---------+---------+
| ``ring_out_valid``    | west  | M4    | 0.042   | 202.764 |
+-----------------------+-------+-------+---------+---------+
| ``rst_ring_n``        | west  | M4    | 0.042   | 205.644 |
+-----------------------+-------+-------+---------+---------+
| ``rst_core_n``        | south | M5    | 198.444 | 0.042   |
+-----------------------+-------+-------+---------+---------+
| ``clk_core``          | south | M5    | 198.540 | 0.042   |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[0]``        | east  | M4    | 408.198 | 90.348  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[10]``       | east  | M4    | 408.198 | 90.444  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[11]``       | east  | M4    | 408.198 | 90.540  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[12]``       | east  | M4    | 408.198 | 90.636  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[13]``       | east  | M4    | 408.198 | 90.732  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[14]``       | east  | M4    | 408.198 | 90.828  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[15]``       | east  | M4    | 408.198 | 90.924  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[1]``        | east  | M4    | 408.198 | 91.020  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[2]``        | east  | M4    | 408.198 | 91.116  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[3]``        | east  | M4    | 408.198 | 91.212  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[4]``        | east  | M4    | 408.198 | 91.308  |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[5]``        | east  | M4    | 408.198 | 91.404  |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[6]``       | east  | M4    | 408.198 | 137.100 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[1]``       | east  | M4    | 408.198 | 137.196 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[13]``      | east  | M4    | 408.198 | 137.388 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[2]``       | east  | M4    | 408.198 | 137.580 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[5]``       | east  | M4    | 408.198 | 137.772 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[14]``      | east  | M4    | 408.198 | 137.964 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[9]``       | east  | M4    | 408.198 | 138.156 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[3]``       | east  | M4    | 408.198 | 138.348 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[12]``      | east  | M4    | 408.198 | 138.444 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[10]``      | east  | M4    | 408.198 | 138.636 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[15]``      | east  | M4    | 408.198 | 138.828 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[4]``       | east  | M4    | 408.198 | 139.020 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[8]``       | east  | M4    | 408.198 | 139.212 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[0]``       | east  | M4    | 408.198 | 139.308 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[7]``       | east  | M4    | 408.198 | 139.500 |
+-----------------------+-------+-------+---------+---------+
| ``scan_out[11]``      | east  | M4    | 408.198 | 139.692 |
+-----------------------+-------+-------+---------+---------+
| ``scan_en``           | east  | M4    | 408.198 | 163.788 |
+-----------------------+-------+-------+---------+---------+
| ``scan_mode``         | east  | M4    | 408.198 | 205.452 |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[6]``        | east  | M4    | 408.198 | 254.316 |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[7]``        | east  | M4    | 408.198 | 254.412 |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[8]``        | east  | M4    | 408.198 | 254.508 |
+-----------------------+-------+-------+---------+---------+
| ``scan_in[9]``        | east  | M4    | 408.198 | 254.604 |
+-----------------------+-------+-------+---------+---------+

Supply pins:

+---------+--------+-------+--------+
| Pin     | Use    | Layer | Straps |
+=========+========+=======+========+
| ``VDD`` | power  | M7    | 75     |
+---------+--------+-------+--------+
| ``VSS`` | ground | M7    | 75     |
+---------+--------+-------+--------+

.. pin table end

Supply
------

The block's supply pins are its M7 straps, VDD and VSS in pairs at a pitch
of 5.4 um. The IR-drop figures assume that the chip feeds each rail at
points on these straps on a 50 um lattice, with the VSS lattice 25 um east
of the VDD lattice, as the chip's supply comes down on M7. The lattices are
centred on the block: a VSS column lies on the block's vertical centre line,
a row of both rails on its horizontal one, and the VDD columns 25 um west of
the VSS columns. Each point sits on the strap of its net nearest to the
lattice position. The points are listed in the sign-off configuration under
``[power]``.

With this feed, the block's own static drop at SS on the workload is
17.8 mV (2.83%) on VDD and 17.3 mV (2.74%) on VSS (148.1 mW) in the whole sign-off run of commit 351083b, against a budget
of 3% (18.9 mV) for each rail. The grid takes 19.4% of the M6 tracks and
26.4% of the M7 tracks. A feed that is sparser than this lattice, or offset
from it, gives more drop, and the chip's own drop adds to it: in a
hierarchy the 3% is shared out between the levels. Nothing of the block
lies on M8, M9, V7 or V8.

Clocks and resets
-----------------

+--------------+----------------------+-----------------------------+-------------------+
| Clock        | Period               | Uncertainty (setup, hold)   | Pin               |
+==============+======================+=============================+===================+
| ``clk_core`` | 689.6 ps (1.45 GHz)  | 20 ps, 8 ps                 | south edge, M5    |
+--------------+----------------------+-----------------------------+-------------------+
| ``clk_ring`` | 4 ns (250 MHz),      | 120 ps, 8 ps                | west edge, M4     |
|              | asynchronous         |                             |                   |
+--------------+----------------------+-----------------------------+-------------------+

The block's ``clk_core`` tree has an insertion delay of about 332 ps at SS
(mean over every register and macro clock pin) and 60 ps of skew at most;
the timing models carry the tree, so the chip balances its own clock to the
models' clock pins. ``clk_ring`` has its own small tree in the north-west.

Both resets are active low and may change at any time; each is synchronized
inside the block. Each must be held low for at least 20 ns and for at least 8
cycles of each clock, with both clocks running (32 ns at the specification's
clocks), at power-up too. A reset acts at clock edges only. It takes effect
at the second rising edge of each clock after the port falls, and a transfer
at that edge or earlier is taken and then lost with the reset. A core reset alone cuts the transmission in flight
and clears the core's configuration; the ring node then sends the committed
snapshot again, and no transmission starts until it has arrived. A ring
reset alone clears the registers and the snapshot, lets a running
transmission finish, and no other starts until software commits again. The
interface document gives the full table. ``scan_mode`` and ``scan_en`` must
be held low in functional operation.

Port budgets
------------

Each budget is the time that the neighbour takes outside the block, measured
from the mean arrival of the block's own clock tree (the functional
constraints set it with sign-off's helper ``at_mean_arrival``).

+-------------------------------+-------------------+------------------+----------------------------+
| Interface                     | Input delay       | Output delay     | Driver and load            |
+===============================+===================+==================+============================+
| Grid stream (``grid_*``)      | 0 to 275 ps       | 0 to 275 ps      | BUFx2, 4 fF                |
+-------------------------------+-------------------+------------------+----------------------------+
| Descriptor (``desc_*``)       | 0 to 380 ps       | 0 to 380 ps      | BUFx2, 4 fF                |
+-------------------------------+-------------------+------------------+----------------------------+
| LLR stream (``llr_*``)        | 0 to 345 ps       | 0 to 345 ps      | BUFx2, 4 fF                |
+-------------------------------+-------------------+------------------+----------------------------+
| Ring (``ring_*``), on         | 0 to 1.6 ns       | 0 to 1.6 ns      | BUFx2, 8 fF                |
| ``clk_ring``                  |                   |                  |                            |
+-------------------------------+-------------------+------------------+----------------------------+
| Scan ports, functional mode   | 0 to 345 ps       | 0 to 345 ps      | BUFx4, 8 fF                |
+-------------------------------+-------------------+------------------+----------------------------+
| Every port, shift mode        | 0 to 3 ns         | 0 to 3 ns        | BUFx4, 8 fF                |
+-------------------------------+-------------------+------------------+----------------------------+

The resets are bounded by one core period from the port to every
synchronizer and carry no hold check, since the synchronizers take any
arrival.

Load
----

The block runs eight candidate lanes. With ``llr_ready`` high, an RE of
``C`` candidates takes ``T = max(4, C / 8)`` cycles. A full slot of 51 RBs
with DMRS in symbols 3 and 10 and the default PSCCH has 6,432 detected REs,
and its detection takes these times at the 689.6 ps period:

+-----------------+--------------+-------------+-------------+
| Candidates      | ``T``        | Cycles      | Time (us)   |
+=================+==============+=============+=============+
| 4 to 32         | 4            | 25,728      | 17.7        |
+-----------------+--------------+-------------+-------------+
| 64              | 8            | 51,456      | 35.5        |
+-----------------+--------------+-------------+-------------+
| 128             | 16           | 102,912     | 71.0        |
+-----------------+--------------+-------------+-------------+
| 256             | 32           | 205,824     | 141.9       |
+-----------------+--------------+-------------+-------------+
| 512             | 64           | 411,648     | 283.9       |
+-----------------+--------------+-------------+-------------+

Every candidate count up to 512 therefore fits a full band inside the
500 us that HARQ feedback timing leaves for one slot. The bench measures 64
cycles an RE at 512 candidates, so ``slot_detect_us_512`` reads 283.9 us
against its limit of 500 us (RTL of commit 25f565f). Each transmission's
DMRS time comes on top, about 1,200 cycles with two DMRS symbols that the
interferer does not share and about 10,000 with four shared ones (the
specification's *Throughput*).

You can keep ``grid_ready`` high as long as the transmissions of a slot
take less than one slot together. Where they take longer, for example two
full-band transmissions at 512 candidates, the grid writer holds
``grid_ready`` low until the slot it would overwrite has been detected, and
no beat is lost. Descriptors of slot n+2 that reach the head of the queue
in that time are dropped and counted in ``DROP_COUNT``. The descriptor
queue takes four descriptors and holds ``desc_ready`` low while it is full.

The rate holds only while ``llr_ready`` stays high. Each RE takes one of
the LLR packer's 16 credits at its issue and returns it when its LLRs leave
the packer's queue, so with ``llr_ready`` low the block stops issuing REs
once 16 are in flight or queued.

Macros
------

The 27 SRAM macros have a typical timing view only, which the block derates
by 10% each way, and no power data beyond the clock pin's energy per edge.
Their timing and power are estimates: the IR-drop analysis counts 3 mW for
each 256x128 and 2 mW for each 256x64 at all times, as the specification
states, which is 75 mW of the block's 145.1 mW on the workload. Each
macro's clock is gated by its own registered chip enable, and on the
workload the macros are clocked in 0.32% of the cycles on average.

Scan
----

The block has 16 chains of 1,692 scan flip-flops, stitched by
location. Chain 15 starts with the 312 ``clk_ring`` registers, then a
lockup latch (``scan_lockup_15``, transparent while ``clk_ring`` is low)
and then ``clk_core`` registers; every chain ends on a ``clk_core``
register. A chain inverts from ``scan_in`` to ``scan_out`` where it holds an
odd number of inverting links; the flow's chain report (``7_cts_chains.txt``)
and the stitch log give each chain's order and polarity. In the shift mode ``scan_mode`` and ``scan_en`` are
high, the resets come straight from the ports, every clock gate is open and
both clocks run in phase at up to 100 MHz. The reset synchronizers are not
scanned.

Not run or not verified
-----------------------

The block was not signed off in the build that these notes describe; the
README's status says which checks are open. The macros' timing and power
are estimates from typical-only models. No ATPG pattern set was generated; the chains were shifted in
simulation only.

Kit set-up
----------

``make kit`` derives the seven-layer stack from the installed kit alone and
writes it to ``kit/`` under the build folder. It needs nothing else built,
and every layout stage depends on it.

+----------------------+-----------------------------------------------------------+
| File                 | Contents                                                  |
+======================+===========================================================+
| ``asap7_tech_7m.lef``| The kit's technology LEF without M8, M9, V7, V8, V9 and   |
|                      | Pad, and without the vias and via rules that use them     |
+----------------------+-----------------------------------------------------------+
| ``tracks.tcl``,      | The kit's routing tracks and layer RC without those       |
| ``rc.tcl``           | layers                                                    |
+----------------------+-----------------------------------------------------------+
| ``asap7_7m.map``     | GDS layer map of the stack, the kit's KLayout map without |
|                      | those layers, which the stream reads                      |
+----------------------+-----------------------------------------------------------+

The files are derived again whenever the kit's files or the list of removed
layers change.
