Reserved-codes ECO record, run r34
==================================

Run r34 at commit b0756cd, grade fast (833 ps). The ECO starts from the layouts of that grade: its slice, which this run rebuilt equal to that of run r26, and its top database, and sign-off gave ``vaslui_slice_fast_codes`` PASS and ``vaslui_fast_codes`` PASS.

Change
------

The change file ``eco/codes/fast/vaslui_slice.eco`` takes 19 spares (3 AO22, 2 INV, 7 NAND2, 7 NOR2) and moves 12 load pins of ``u_quad_out``; 50 commands in all. The stage rerouted 43 nets with 0 router violations. The slice's wire length grew by 188.6 um and its vias by 150.

.. list-table:: Spares by group
   :header-rows: 1

   * - Group
     - Spares
   * - ``spare_04``
     - spare_04_02 spare_04_03 spare_04_06
   * - ``spare_18``
     - spare_18_00 spare_18_01 spare_18_02 spare_18_03 spare_18_06
   * - ``spare_20``
     - spare_20_02 spare_20_03 spare_20_06
   * - ``spare_21``
     - spare_21_02 spare_21_03
   * - ``spare_32``
     - spare_32_02 spare_32_03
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
   * - ``_2052_``
     - 58.7
     - 58.9
     - M2, M3, M4, M5, M6
   * - ``codes_all_high``
     - new
     - 4.7
     - M2, M3, M4
   * - ``codes_all_low``
     - new
     - 11.6
     - M2, M3, M4
   * - ``codes_any_high``
     - new
     - 5.0
     - M2, M3, M4
   * - ``codes_any_low``
     - new
     - 11.4
     - M2, M3, M4, M5
   * - ``codes_high``
     - new
     - 10.8
     - M2, M3, M4
   * - ``codes_high_n``
     - new
     - 2.1
     - M2, M3, M4
   * - ``codes_low``
     - new
     - 2.9
     - M2, M3
   * - ``codes_low_n``
     - new
     - 11.0
     - M2, M3, M4, M5
   * - ``codes_ones_32``
     - new
     - 16.6
     - M2, M3, M4, M5, M6
   * - ``codes_ones_54``
     - new
     - 14.9
     - M2, M3, M4
   * - ``codes_ones_76``
     - new
     - 24.6
     - M2, M3, M4, M5, M6
   * - ``codes_ones_98``
     - new
     - 7.6
     - M2, M3, M4
   * - ``codes_pix0``
     - new
     - 21.5
     - M2, M3, M4, M5
   * - ``codes_pix1``
     - new
     - 16.0
     - M2, M3, M4, M5
   * - ``codes_pix2``
     - new
     - 14.1
     - M2, M3, M4, M5
   * - ``codes_zero_32``
     - new
     - 16.7
     - M2, M3, M4
   * - ``codes_zero_54``
     - new
     - 16.1
     - M2, M3, M4, M5, M6
   * - ``codes_zero_76``
     - new
     - 25.4
     - M2, M3, M4, M5
   * - ``codes_zero_98``
     - new
     - 6.8
     - M2, M3
   * - ``net1959``
     - 77.1
     - 55.7
     - M3, M4, M5, M6
   * - ``net1960``
     - 81.0
     - 64.7
     - M2, M3, M4, M5, M6
   * - ``net1961``
     - 75.7
     - 61.6
     - M2, M3, M4, M5
   * - ``net1964``
     - 81.6
     - 81.7
     - M2, M3, M4, M5, M6
   * - ``net1965``
     - 68.0
     - 68.3
     - M2, M3, M4, M5, M6
   * - ``net1967``
     - 77.6
     - 77.8
     - M2, M3, M4, M5, M6
   * - ``net2207``
     - 80.8
     - 83.3
     - M2, M3, M4, M5, M6
   * - ``net2239``
     - 69.4
     - 69.6
     - M2, M3, M4, M5, M6
   * - ``net255``
     - 80.0
     - 81.3
     - M2, M3, M4, M5, M6
   * - ``spare_04_low0``
     - 7.4
     - 8.1
     - M2, M3, M4
   * - ``spare_04_low1``
     - 5.6
     - 5.3
     - M2, M3
   * - ``spare_18_low0``
     - 5.3
     - 4.9
     - M2, M3
   * - ``spare_18_low1``
     - 4.5
     - 4.2
     - M2, M3
   * - ``spare_20_low0``
     - 4.8
     - 4.6
     - M2
   * - ``spare_20_low1``
     - 4.4
     - 4.4
     - M2, M3
   * - ``spare_21_low0``
     - 5.6
     - 5.0
     - M2, M3, M4
   * - ``spare_21_low1``
     - 5.5
     - 4.7
     - M2, M3, M4
   * - ``spare_32_low0``
     - 5.9
     - 5.6
     - M2, M3, M4
   * - ``spare_32_low1``
     - 5.2
     - 4.7
     - M2, M3
   * - ``spare_33_low0``
     - 7.6
     - 7.0
     - M2, M3
   * - ``spare_33_low1``
     - 7.2
     - 6.6
     - M2, M3
   * - ``spare_34_low0``
     - 6.0
     - 5.5
     - M2, M3
   * - ``spare_34_low1``
     - 5.3
     - 5.4
     - M2, M3

The picture ``doc/images/fast/vaslui_slice_codes_spares.png`` marks the spares of the clamp in red, those of the release's hold fix in blue, ``out_pix`` in yellow and the phase and quad registers in green.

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
   * - ``vaslui_slice_fast_codes``
     - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 58 of 58 outputs proved equal to the synthesised netlist; registers: 3347 of 3347 registers' next states proved equal to the synthesised netlist; clocks: 3333 of 3333 registers' clocks and edges proved equal to the synthesised netlist; resets: 3333 of 3333 registers' resets and sets proved equal to the synthesised netlist; macros: 1034 of 1034 macro inputs proved equal to the synthesised netlist
   * - ``vaslui_slice_fast_codes``
     - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 58 of 58 outputs proved equal to the RTL; registers: 2968 of 3347 registers' next states proved equal to the RTL; clocks: 3333 of 3333 registers' clocks and edges proved equal to the RTL; resets: 3333 of 3333 registers' resets and sets proved equal to the RTL; macros: 1034 of 1034 macro inputs proved equal to the RTL; random: 0 differences from the RTL in 64 random runs of 20000 cycles
   * - ``vaslui_slice_fast_codes``
     - frozen
     - pass
     - ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes; clock_tree: 0 changes; placement: 0 changes; base_layers: 0 changes
   * - ``vaslui_fast_codes``
     - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 85 of 85 outputs proved equal to the synthesised netlist; registers: 8384 of 8384 registers' next states proved equal to the synthesised netlist; clocks: 8384 of 8384 registers' clocks and edges proved equal to the synthesised netlist; resets: 8384 of 8384 registers' resets and sets proved equal to the synthesised netlist; macros: 1328 of 1328 macro inputs proved equal to the synthesised netlist
   * - ``vaslui_fast_codes``
     - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 85 of 85 outputs proved equal to the RTL; registers: 8384 of 8384 registers' next states proved equal to the RTL; clocks: 8384 of 8384 registers' clocks and edges proved equal to the RTL; resets: 8384 of 8384 registers' resets and sets proved equal to the RTL; macros: 1328 of 1328 macro inputs proved equal to the RTL
   * - ``vaslui_fast_codes``
     - frozen
     - pass
     - ports: 0 changes; netlist: 0 changes; clock_tree: 0 changes

Clamp paths
-----------

Each row is the worst path from one bit of ``out_pix`` to the phase and quad registers, func mode, before and after the ECO. The worst setup slack after it is 217.4 ps at SS.

.. list-table:: Clamp paths (ps)
   :header-rows: 1

   * - Start
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``out_pix[0]``
     - 470.2
     - 411.4
     - 81.8
     - 99.9
   * - ``out_pix[1]``
     - 500.5
     - 437.3
     - 72.2
     - 92.5
   * - ``out_pix[2]``
     - 469.8
     - 256.2
     - 79.3
     - 105.4
   * - ``out_pix[3]``
     - 444.8
     - 217.4
     - 92.0
     - 98.9
   * - ``out_pix[4]``
     - 498.9
     - 273.9
     - 71.7
     - 78.0
   * - ``out_pix[5]``
     - 464.5
     - 241.2
     - 82.9
     - 89.6
   * - ``out_pix[6]``
     - 453.9
     - 242.8
     - 85.2
     - 87.0
   * - ``out_pix[7]``
     - 461.0
     - 238.5
     - 82.9
     - 88.4
   * - ``out_pix[8]``
     - 463.2
     - 255.6
     - 80.9
     - 85.1
   * - ``out_pix[9]``
     - 484.2
     - 278.5
     - 76.4
     - 81.3

Levels before and after
-----------------------

.. list-table:: ``vaslui_slice_fast`` and ``vaslui_slice_fast_codes``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, func, SS (ps)
     - +34.4
     - +34.4
   * - hold, func, SS (ps)
     - +41.6
     - +41.6
   * - setup, func, TT (ps)
     - +210.7
     - +210.6
   * - hold, func, TT (ps)
     - +23.9
     - +23.8
   * - setup, func, FF (ps)
     - +267.5
     - +267.4
   * - hold, func, FF (ps)
     - +13.0
     - +11.7
   * - setup, shift, SS (ps)
     - +5598.8
     - +5598.7
   * - hold, shift, SS (ps)
     - +41.6
     - +41.6
   * - setup, shift, TT (ps)
     - +5710.9
     - +5710.8
   * - hold, shift, TT (ps)
     - +23.9
     - +23.8
   * - setup, shift, FF (ps)
     - +5767.7
     - +5767.6
   * - hold, shift, FF (ps)
     - +13.0
     - +11.7
   * - setup, bist, SS (ps)
     - +34.4
     - +34.4
   * - hold, bist, SS (ps)
     - +41.6
     - +41.6
   * - setup, bist, TT (ps)
     - +210.7
     - +210.6
   * - hold, bist, TT (ps)
     - +23.9
     - +23.8
   * - setup, bist, FF (ps)
     - +267.5
     - +267.4
   * - hold, bist, FF (ps)
     - +13.0
     - +11.7
   * - power (mW)
     - 24.02
     - 24.03
   * - IR drop at peak (%)
     - 0.231
     - 0.231
   * - placed cells
     - 25,267
     - 25,267
   * - logic cells
     - 22,043
     - 21,887
   * - wire length (um)
     - 149,770.0
     - 149,958.6
   * - vias
     - 241,371
     - 241,521
   * - utilization (%)
     - 52.29
     - 52.29
   * - clock insertion at SS (ns)
     - 0.1894
     - 0.1894
   * - clock skew (ns)
     - 0.0131
     - 0.0131
   * - verdict
     - PASS
     - PASS

.. list-table:: ``vaslui_fast`` and ``vaslui_fast_codes``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, func, SS (ps)
     - +39.9
     - +39.9
   * - hold, func, SS (ps)
     - +33.2
     - +33.2
   * - setup, func, TT (ps)
     - +119.0
     - +119.0
   * - hold, func, TT (ps)
     - +22.7
     - +22.7
   * - setup, func, FF (ps)
     - +160.7
     - +160.7
   * - hold, func, FF (ps)
     - +11.0
     - +11.0
   * - setup, shift, SS (ps)
     - +358.1
     - +358.1
   * - hold, shift, SS (ps)
     - +26.2
     - +26.2
   * - setup, shift, TT (ps)
     - +467.2
     - +467.2
   * - hold, shift, TT (ps)
     - +19.4
     - +19.4
   * - setup, shift, FF (ps)
     - +525.1
     - +525.1
   * - hold, shift, FF (ps)
     - +11.0
     - +11.0
   * - setup, bist, SS (ps)
     - +39.9
     - +39.9
   * - hold, bist, SS (ps)
     - +33.2
     - +33.2
   * - setup, bist, TT (ps)
     - +119.0
     - +119.0
   * - hold, bist, TT (ps)
     - +22.7
     - +22.7
   * - setup, bist, FF (ps)
     - +160.7
     - +160.7
   * - hold, bist, FF (ps)
     - +11.0
     - +11.0
   * - power (mW)
     - 201.04
     - 201.10
   * - IR drop at peak (%)
     - 0.449
     - 0.449
   * - placed cells
     - 28,725
     - 28,725
   * - logic cells
     - 18,993
     - 18,993
   * - wire length (um)
     - 332,298.9
     - 332,298.9
   * - vias
     - 316,176
     - 316,176
   * - utilization (%)
     - 79.09
     - 79.09
   * - clock insertion at SS (ns)
     - 0.4517
     - 0.4517
   * - clock skew (ns)
     - 0.1057
     - 0.1057
   * - verdict
     - PASS
     - PASS
