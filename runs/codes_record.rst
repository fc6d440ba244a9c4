Reserved-codes ECO record, run r33
==================================

Run r33 at commit b0756cd, grade standard (943 ps). The ECO starts from the layouts of that grade: its slice, which this run rebuilt equal to that of run r25, and its top database, and sign-off gave ``vaslui_slice_codes`` PASS and ``vaslui_codes`` PASS.

Change
------

The change file ``eco/codes/vaslui_slice.eco`` takes 19 spares (3 AO22, 2 INV, 7 NAND2, 7 NOR2) and moves 12 load pins of ``u_quad_out``; 50 commands in all. The stage rerouted 43 nets with 0 router violations. The slice's wire length grew by 321.1 um and its vias by 228.

.. list-table:: Spares by group
   :header-rows: 1

   * - Group
     - Spares
   * - ``spare_03``
     - spare_03_02 spare_03_03 spare_03_06
   * - ``spare_08``
     - spare_08_02 spare_08_03
   * - ``spare_20``
     - spare_20_00 spare_20_01 spare_20_02 spare_20_03 spare_20_06
   * - ``spare_23``
     - spare_23_02 spare_23_03
   * - ``spare_32``
     - spare_32_02 spare_32_03 spare_32_06
   * - ``spare_33``
     - spare_33_02 spare_33_03
   * - ``spare_34``
     - spare_34_02 spare_34_03

.. list-table:: Touched nets, routed length (um)
   :header-rows: 1

   * - Net
     - Before
     - After
     - Layers after
   * - ``codes_all_high``
     - new
     - 8.5
     - M2, M3, M4
   * - ``codes_all_low``
     - new
     - 9.6
     - M2, M3, M4, M5
   * - ``codes_any_high``
     - new
     - 9.0
     - M2, M3, M4
   * - ``codes_any_low``
     - new
     - 10.0
     - M2, M3, M4, M5
   * - ``codes_high``
     - new
     - 9.0
     - M2, M3, M4, M5
   * - ``codes_high_n``
     - new
     - 2.2
     - M2
   * - ``codes_low``
     - new
     - 2.4
     - M2, M3
   * - ``codes_low_n``
     - new
     - 9.6
     - M2, M3
   * - ``codes_ones_32``
     - new
     - 28.8
     - M2, M3, M4, M5
   * - ``codes_ones_54``
     - new
     - 14.9
     - M2, M3, M4, M5
   * - ``codes_ones_76``
     - new
     - 14.3
     - M2, M3, M4, M5
   * - ``codes_ones_98``
     - new
     - 15.8
     - M2, M3, M4
   * - ``codes_pix0``
     - new
     - 30.8
     - M2, M3, M4, M5
   * - ``codes_pix1``
     - new
     - 24.5
     - M2, M3, M4, M5
   * - ``codes_pix2``
     - new
     - 19.4
     - M2, M3, M4, M5
   * - ``codes_zero_32``
     - new
     - 30.4
     - M2, M3, M4, M5
   * - ``codes_zero_54``
     - new
     - 14.3
     - M2, M3, M4
   * - ``codes_zero_76``
     - new
     - 13.7
     - M2, M3, M4
   * - ``codes_zero_98``
     - new
     - 16.6
     - M2, M3, M4, M5
   * - ``net2302``
     - 78.6
     - 53.1
     - M2, M3, M4, M5, M6
   * - ``net2303``
     - 77.9
     - 52.5
     - M2, M3, M4, M5, M6
   * - ``net2304``
     - 62.1
     - 50.1
     - M2, M3, M4, M5
   * - ``net2306``
     - 59.8
     - 71.9
     - M2, M3, M4, M5, M6
   * - ``net2307``
     - 63.1
     - 78.7
     - M2, M3, M4, M5, M6
   * - ``net2308``
     - 59.5
     - 79.7
     - M2, M3, M4, M5, M6
   * - ``net2309``
     - 59.1
     - 62.3
     - M2, M3, M4, M5
   * - ``net2310``
     - 82.4
     - 83.3
     - M2, M3, M4, M5, M6
   * - ``net3359``
     - 26.9
     - 55.7
     - M2, M3, M4, M5
   * - ``spare_03_low0``
     - 6.0
     - 6.3
     - M2, M3, M4
   * - ``spare_03_low1``
     - 5.0
     - 5.1
     - M2, M3, M4
   * - ``spare_08_low0``
     - 6.7
     - 6.7
     - M2, M3
   * - ``spare_08_low1``
     - 5.7
     - 5.5
     - M2, M3
   * - ``spare_20_low0``
     - 5.1
     - 5.5
     - M2, M3, M4
   * - ``spare_20_low1``
     - 4.8
     - 4.8
     - M2, M3
   * - ``spare_23_low0``
     - 5.0
     - 5.1
     - M2, M3, M4
   * - ``spare_23_low1``
     - 4.3
     - 4.4
     - M2, M3
   * - ``spare_32_low0``
     - 6.6
     - 6.0
     - M2, M3, M4
   * - ``spare_32_low1``
     - 6.1
     - 5.4
     - M2, M3
   * - ``spare_33_low0``
     - 6.2
     - 5.5
     - M2, M3
   * - ``spare_33_low1``
     - 5.1
     - 5.1
     - M2, M3
   * - ``spare_34_low0``
     - 5.1
     - 4.7
     - M2, M3
   * - ``spare_34_low1``
     - 4.5
     - 4.3
     - M2, M3
   * - ``u_quad_out._099_``
     - 24.8
     - 45.8
     - M2, M3, M4, M5

The picture ``doc/images/vaslui_slice_codes_spares.png`` marks the spares of the clamp in red, those of the release's hold fix in blue, ``out_pix`` in yellow and the phase and quad registers in green.

Frozen layout and equivalence
-----------------------------

.. list-table:: Frozen items of the slice against the released layout
   :header-rows: 1

   * - Item
     - Status
     - Result
   * - ports
     - pass
     - 0 changes
   * - pins
     - pass
     - 0 changes
   * - pin_order
     - pass
     - 0 changes
   * - outline
     - pass
     - 0 changes
   * - clock_tree
     - pass
     - 0 changes
   * - placement
     - pass
     - 0 changes
   * - base_layers
     - pass
     - 0 changes

Frozen figures of the slice: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 43.

.. list-table:: Equivalence and frozen checks
   :header-rows: 1

   * - Level
     - Check
     - Status
     - Items
   * - ``vaslui_slice_codes``
     - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 58 of 58 outputs proved equal to the synthesised netlist; registers: 3347 of 3347 registers' next states proved equal to the synthesised netlist; clocks: 3333 of 3333 registers' clocks and edges proved equal to the synthesised netlist; resets: 3333 of 3333 registers' resets and sets proved equal to the synthesised netlist; macros: 1034 of 1034 macro inputs proved equal to the synthesised netlist
   * - ``vaslui_slice_codes``
     - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 58 of 58 outputs proved equal to the RTL; registers: 2967 of 3347 registers' next states proved equal to the RTL; clocks: 3333 of 3333 registers' clocks and edges proved equal to the RTL; resets: 3333 of 3333 registers' resets and sets proved equal to the RTL; macros: 1034 of 1034 macro inputs proved equal to the RTL; random: 0 differences from the RTL in 64 random runs of 20000 cycles
   * - ``vaslui_slice_codes``
     - frozen
     - pass
     - ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; clock_tree: 0 changes; placement: 0 changes; base_layers: 0 changes
   * - ``vaslui_codes``
     - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 85 of 85 outputs proved equal to the synthesised netlist; registers: 8384 of 8384 registers' next states proved equal to the synthesised netlist; clocks: 8384 of 8384 registers' clocks and edges proved equal to the synthesised netlist; resets: 8384 of 8384 registers' resets and sets proved equal to the synthesised netlist; macros: 1328 of 1328 macro inputs proved equal to the synthesised netlist
   * - ``vaslui_codes``
     - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 85 of 85 outputs proved equal to the RTL; registers: 8384 of 8384 registers' next states proved equal to the RTL; clocks: 8384 of 8384 registers' clocks and edges proved equal to the RTL; resets: 8384 of 8384 registers' resets and sets proved equal to the RTL; macros: 1328 of 1328 macro inputs proved equal to the RTL
   * - ``vaslui_codes``
     - frozen
     - pass
     - ports: 0 changes; netlist: 0 changes; clock_tree: 0 changes

Clamp paths
-----------

Each row is the worst path from one bit of ``out_pix`` to the phase and quad registers, func mode, before and after the ECO. The worst setup slack after it is 310.1 ps at SS.

.. list-table:: Clamp paths (ps)
   :header-rows: 1

   * - Start
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``out_pix[0]``
     - 604.2
     - 528.3
     - 77.2
     - 100.5
   * - ``out_pix[1]``
     - 605.6
     - 534.1
     - 76.4
     - 98.7
   * - ``out_pix[2]``
     - 573.8
     - 343.7
     - 85.3
     - 110.7
   * - ``out_pix[3]``
     - 588.8
     - 324.2
     - 79.5
     - 87.7
   * - ``out_pix[4]``
     - 579.4
     - 344.5
     - 81.5
     - 85.1
   * - ``out_pix[5]``
     - 569.9
     - 310.1
     - 86.8
     - 97.6
   * - ``out_pix[6]``
     - 566.2
     - 320.7
     - 86.8
     - 93.3
   * - ``out_pix[7]``
     - 564.7
     - 314.8
     - 88.6
     - 96.4
   * - ``out_pix[8]``
     - 576.0
     - 342.1
     - 84.4
     - 87.1
   * - ``out_pix[9]``
     - 566.2
     - 340.5
     - 91.1
     - 92.8

Levels before and after
-----------------------

.. list-table:: ``vaslui_slice`` and ``vaslui_slice_codes``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, func, SS (ps)
     - +43.2
     - +43.2
   * - hold, func, SS (ps)
     - +41.0
     - +41.0
   * - setup, func, TT (ps)
     - +260.4
     - +259.7
   * - hold, func, TT (ps)
     - +24.5
     - +24.5
   * - setup, func, FF (ps)
     - +324.3
     - +324.2
   * - hold, func, FF (ps)
     - +13.1
     - +13.1
   * - setup, shift, SS (ps)
     - +5571.0
     - +5570.1
   * - hold, shift, SS (ps)
     - +41.0
     - +41.0
   * - setup, shift, TT (ps)
     - +5694.6
     - +5693.9
   * - hold, shift, TT (ps)
     - +24.5
     - +24.5
   * - setup, shift, FF (ps)
     - +5758.5
     - +5758.4
   * - hold, shift, FF (ps)
     - +13.1
     - +13.1
   * - setup, bist, SS (ps)
     - +43.2
     - +43.2
   * - hold, bist, SS (ps)
     - +41.0
     - +41.0
   * - setup, bist, TT (ps)
     - +260.4
     - +259.7
   * - hold, bist, TT (ps)
     - +24.5
     - +24.5
   * - setup, bist, FF (ps)
     - +324.3
     - +324.2
   * - hold, bist, FF (ps)
     - +13.1
     - +13.1
   * - power (mW)
     - 20.69
     - 20.70
   * - IR drop at peak (%)
     - 0.210
     - 0.210
   * - placed cells
     - 24,779
     - 24,779
   * - logic cells
     - 21,486
     - 21,290
   * - wire length (um)
     - 149,938.7
     - 150,259.8
   * - vias
     - 238,128
     - 238,356
   * - utilization (%)
     - 52.22
     - 52.22
   * - clock insertion at SS (ns)
     - 0.1590
     - 0.1590
   * - clock skew (ns)
     - 0.0141
     - 0.0141
   * - verdict
     - PASS
     - PASS

.. list-table:: ``vaslui`` and ``vaslui_codes``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, func, SS (ps)
     - +86.5
     - +86.5
   * - hold, func, SS (ps)
     - +33.5
     - +33.5
   * - setup, func, TT (ps)
     - +189.0
     - +189.0
   * - hold, func, TT (ps)
     - +21.1
     - +21.1
   * - setup, func, FF (ps)
     - +243.8
     - +243.8
   * - hold, func, FF (ps)
     - +11.0
     - +11.0
   * - setup, shift, SS (ps)
     - +398.3
     - +398.3
   * - hold, shift, SS (ps)
     - +33.5
     - +33.5
   * - setup, shift, TT (ps)
     - +540.7
     - +540.7
   * - hold, shift, TT (ps)
     - +21.1
     - +21.1
   * - setup, shift, FF (ps)
     - +619.2
     - +619.2
   * - hold, shift, FF (ps)
     - +11.0
     - +11.0
   * - setup, bist, SS (ps)
     - +86.5
     - +86.5
   * - hold, bist, SS (ps)
     - +33.5
     - +33.5
   * - setup, bist, TT (ps)
     - +189.0
     - +189.0
   * - hold, bist, TT (ps)
     - +21.1
     - +21.1
   * - setup, bist, FF (ps)
     - +243.8
     - +243.8
   * - hold, bist, FF (ps)
     - +11.0
     - +11.0
   * - power (mW)
     - 173.38
     - 173.44
   * - IR drop at peak (%)
     - 0.387
     - 0.387
   * - placed cells
     - 28,177
     - 28,177
   * - logic cells
     - 19,044
     - 19,044
   * - wire length (um)
     - 333,570.6
     - 333,570.6
   * - vias
     - 305,617
     - 305,617
   * - utilization (%)
     - 79.10
     - 79.10
   * - clock insertion at SS (ns)
     - 0.4416
     - 0.4416
   * - clock skew (ns)
     - 0.0647
     - 0.0647
   * - verdict
     - PASS
     - PASS
