Runs
====

Every run that decided something has a record beside this table. Figures are
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the fakeram's
typical-only view derated by 10%; those that rest on the fakeram view are
estimates. Placement figures use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - ``hge_level``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 90,842 cells
     - ``first_synthesis.rst``
   * - S2
     - ``hge_level``
     - synthesis
     - +139 (no wires)
     - 0
     - 
     - 
     - 
     - 7,379 (56,925 cells)
     - ``first_synthesis.rst``
   * - S3
     - ``azov_hge``
     - synthesis
     - -77 (no wires)
     - 
     - 
     - 
     - 
     - 6,018 (36,386 cells)
     - ``first_synthesis.rst``
   * - P1
     - ``hge_level``
     - detailed placement
     - -396.1
     - -2,235
     - +4.1
     - not routed
     - 
     - 
     - ``hge_level_place.rst``
   * - P2
     - ``hge_level``
     - detailed placement
     - -29.7
     - -140.4
     - -9.0
     - not routed
     - 
     - 7,941
     - ``hge_level_place.rst``
   * - T1
     - ``azov_hge``
     - detailed placement
     - -218
     - -11,300
     - +16.7
     - not routed
     - 
     - 
     - ``azov_hge_place.rst``
   * - T3
     - ``azov_hge``
     - detailed placement
     - -359
     - -25,000
     - +19.8
     - not routed
     - 
     - 
     - ``azov_hge_place.rst``
   * - C5
     - ``hge_level``
     - clock tree
     - +0.1
     - 0
     - -3.0 (FF)
     - 
     - 
     - 14,394 with banks
     - ``hge_level_cts.rst``
   * - G1
     - ``hge_level``
     - global route
     - -35.6
     - -437
     - -16.4 (FF)
     - 0
     - not routed
     - 14,500 with banks
     - ``hge_level_cts.rst``
   * - T7
     - ``azov_hge``
     - detailed placement
     - +68.2
     - 0
     - -9.5
     - not routed
     - 
     - 8,232
     - ``azov_hge_place.rst``
   * - P3
     - ``hge_level``
     - detailed placement
     - +2.0
     - 0
     - 
     - not routed
     - 
     - 
     - ``first_pass.rst``
   * - C9
     - ``hge_level``
     - clock tree
     - -3.3
     - 
     - -14.0
     - 
     - 
     - 
     - ``first_pass.rst``
   * - TC5
     - ``azov_hge``
     - clock tree
     - -1,295
     - 
     - -497
     - 
     - 
     - 
     - ``first_pass.rst``
   * - TC7
     - ``azov_hge``
     - clock tree
     - -1,110
     - 
     - -296
     - 
     - 
     - 
     - ``first_pass.rst``
   * - R1
     - ``hge_level``
     - GDS
     - -40.0
     - -346
     - -30.2 (SS), -28.1 (FF)
     - 0
     - 0 (signoff drc)
     - 14,427 with banks
     - ``first_pass.rst``
   * - R2
     - ``hge_level``
     - GDS, sign-off run
     - -40.0
     - -346
     - -30.2 (SS), -28.1 (FF)
     - 0
     - 0 (signoff drc)
     - 14,427 with banks
     - ``first_pass.rst``
   * - TC8
     - ``azov_hge``
     - clock tree trials
     - -135.6 before repair
     - 
     - -181.6 before repair
     - 
     - 
     - 
     - ``first_pass.rst``
   * - TR6
     - ``azov_hge``
     - detailed routing
     - -68.2 (tree)
     - 
     - -153.0 (tree)
     - 0
     - not routed
     - 222,029 with partitions
     - ``first_pass.rst``
   * - TR7
     - ``azov_hge``
     - GDS, sign-off run
     - -81.9
     - -1,305 (flow report)
     - -73.5 (SS), -113.7 (FF)
     - 0
     - 0 after seven router iterations; sign-off DRC passed
     - 222,907 with partitions
     - ``first_pass.rst``
   * - R3
     - ``hge_level``
     - GDS, sign-off run in part
     - -33.9
     - -289.2 (flow report)
     - -22.1 (SS), -24.7 (FF)
     - 0
     - 0 after six router iterations
     - 
     - ``first_pass.rst``
   * - R4
     - ``hge_level``
     - GDS, full sign-off run
     - -38.7
     - -317.2 (flow report)
     - -20.4 (SS), -22.7 (FF), -30.7 (shift, SS)
     - 0
     - 0 after the router's iterations; sign-off DRC passed
     - 8,723
     - ``first_pass.rst``
   * - TC9
     - ``azov_hge``
     - clock tree, on TR7's placement
     - -67.6
     - 
     - -34.7
     - not routed
     - 
     - 
     - ``top_tree.rst``
   * - TC10
     - ``azov_hge``
     - global route, on R4's tree-stage abstract
     - -136.4
     - 
     - -237.8
     - 0
     - 
     - 
     - ``top_tree.rst``
   * - R6
     - ``hge_level``
     - GDS, full sign-off run
     - -25.1
     - -212.6 (flow report)
     - -26.3 (SS), -23.6 (TT), -26.0 (FF)
     - 0
     - 0 after eight router iterations; sign-off DRC passed
     - 8,717
     - ``first_pass.rst``
   * - TC11
     - ``azov_hge``
     - global route, on R6's tree-stage abstract, two layer settings
     - -323.1 (stock), -155.4 (clock M5-M7)
     - 
     - -85.4 (stock), -407.2 (clock M5-M7)
     - 0
     - 
     - 
     - ``first_pass.rst``
   * - TR8
     - ``azov_hge``
     - global route with slew and setup repair, on R6's final abstract
     - -54.7 (-90.4 before repair)
     - 
     - -270.4 (-300.9 before repair)
     - 0
     - not routed
     - 
     - ``first_pass.rst``
   * - TR9
     - ``azov_hge``
     - routed and signed off (open), on R6
     - -28.8 (sign-off, SS)
     - -100.0
     - -254.9 (sign-off, SS)
     - 0
     - pass, 630 of 3,150 windows
     - 9,980 (57,507 logic cells)
     - ``first_pass.rst``
   * - TR10
     - ``azov_hge``
     - global route, on R6 (clusters of ten, clock nets split at 90 um)
     - -106.0 (WC)
     - 
     - -79.0 (BC)
     - 0
     - not routed
     - 
     - ``top_gated_trees.rst``
   * - TR10b
     - ``azov_hge``
     - global route, on R6 (far gate enables buffered)
     - -91.1 (WC)
     - -163.6
     - -144.9 (BC)
     - 0
     - not routed
     - 
     - ``top_gated_trees.rst``
   * - TR11
     - ``azov_hge``
     - routed and signed off (open), on R6
     - -53.7 (sign-off, SS)
     - 
     - -79.2 (sign-off, SS)
     - 0
     - pass
     - 59,452 logic cells
     - ``top_gated_trees.rst``
   * - R7
     - ``hge_level``
     - GDS, full sign-off run (bank clock buffers, repair on the global routes)
     - -21.3 (sign-off, SS)
     - -90.9 (flow report)
     - -6.2 (func, FF); -38.6 (shift, SS, scan_en)
     - 0
     - 0 after nine router iterations; sign-off DRC passed
     - 8,653
     - ``bank_clocks.rst``
   * - TR12
     - ``azov_hge``
     - global route, on R6 (grid bank clock buffers, hold repair on the global routes)
     - -115.1 (WC)
     - -1,127.8
     - -139.0 (WC, read data)
     - 0
     - not routed
     - 
     - ``bank_clocks.rst``
   * - TR12c
     - ``azov_hge``
     - global route, on R6 (banks at the read gate, write groups lagged)
     - -83.4 (WC)
     - -3,380.9
     - -60.4 (partition input pins)
     - 0
     - not routed
     - 
     - ``bank_clocks.rst``
   * - TR13
     - ``azov_hge``
     - routed and signed off (open), on R7 (second hold repair on the incremental routes)
     - -50.0 (sign-off, SS); -43.0 (global route, WC)
     - -434.5 (sign-off, SS)
     - -36.8 (sign-off, FF); -26.5 (SS)
     - 0
     - 0 after seven router iterations; sign-off DRC passed on 630 of 3,150 windows
     - 63,156 logic cells
     - ``bank_clocks.rst``
   * - R8
     - ``hge_level``
     - R7 with the routed-database ECO, GDS, sign-off PASS
     - +8.9 (sign-off, SS)
     - 0
     - +7.9 (FF); +13.9 (TT); +15.8 (SS)
     - 0
     - 0 after 28 router iterations of the ECO route; sign-off DRC passed
     - 8,654
     - ``routed_eco.rst``
   * - TR14
     - ``azov_hge``
     - TR13 with the routed-database ECO on R8's views; change phase only, its route stopped at 28 violations
     - +8.3 (estimate, WC)
     - 
     - +10.0 (estimate, every corner)
     - 0
     - not completed
     - 
     - ``routed_eco.rst``
   * - TR15
     - ``azov_hge``
     - TR14's change routed again with 39 listed nets; its first round (3 router violations) finished by hand and signed off (FAIL)
     - met (sign-off, every corner)
     - 0
     - -4.4 (FF, 1 endpoint); met at SS and TT
     - 0
     - 3 router violations; sign-off DRC passed on 630 of 3,150 windows
     - 64,139 logic cells
     - ``routed_eco.rst``
   * - TR16
     - ``azov_hge``
     - TR14's change routed again with 362 listed nets; the router stopped with an error in its third iteration
     - 
     - 
     - 
     - 0
     - 682 after two iterations
     - 
     - ``routed_eco.rst``
   * - R9
     - ``hge_level``
     - R8 built again from the committed files (commit 0b123aa) on a new machine, to GDS, sign-off PASS
     - +8.9 (sign-off, SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 after the ECO route; sign-off DRC passed
     - 8,654
     - ``reset_async.rst``
   * - TR17
     - ``azov_hge``
     - the top on the asynchronous-reset RTL and R9's views, synthesis to global route; not routed further
     - -225.5 (global route, after setup repair)
     - 
     - -25.0 (global route, after hold repair)
     - 0
     - not routed
     - 38,179 cells after synthesis
     - ``reset_async.rst``
   * - TR18
     - ``azov_hge``
     - TR17's tree-stage database through the global route again, setup repair without buffer removal; stopped in its first hold repair
     - -64.7 (global route, after setup repair)
     - 
     - -27.1 (global route, when stopped)
     - 
     - not routed
     - 
     - ``spine_buses.rst``
   * - TR19
     - ``azov_hge``
     - the top placed again with the shared-bus registers in the middle of the spine and a buffer at each of their partition pins; tree stage; the global route's hold repair was stopped at iteration 350, so the stage did not end
     - -54.1 (global route, after setup repair, 1 endpoint)
     - 
     - -101.5 (global route, when stopped; -216.3 at the start of hold repair)
     - 0 (first global route)
     - not routed
     - 
     - ``spine_buses.rst``
   * - TR20
     - ``azov_hge``
     - TR19's placement; tree stage with the trunk beside the grid banks and a buffer at each partition clock pin; global route with setup repair; the first hold round was stopped after 88 minutes (TR20a); a second run with the rounds bounded by cells (TR20b) repeated it and was stopped after about 110 minutes of hold repair at iteration 2,980 (-5,859 ps in all) without meeting the bound; not routed
     - -30.5 (global route, after setup repair, 1 endpoint)
     - 
     - -89.1 (global route, TR20a when stopped; total -5,873)
     - 0 (first global route)
     - not routed
     - 
     - ``top_trunk.rst``
   * - TC12
     - ``azov_hge``
     - tree stage on a copy of TR20's placement with the clock buffers moved out of the channel between the bank columns, read on a global route of its own
     - 
     - 
     - -248.2 (BC, global route without repair; 2,812 endpoints)
     - 
     - 
     - 
     - ``top_trunk.rst``
   * - TC13
     - ``azov_hge``
     - as TC12, with the trunk split above the banks into a branch on each side of them
     - -52.5 (tree stage)
     - 
     - -195.9 (BC, global route without repair; 2,633 endpoints)
     - 
     - 
     - 
     - ``top_trunk.rst``
   * - TR21
     - ``azov_hge``
     - TR19's placement; tree stage with TC13's changes in the flow; its global route was never run, since the build folder was lost with the machine (TR22 follows on a new one)
     - 
     - 
     - 
     - 
     - not routed
     - 
     - ``top_trunk.rst``
   * - R10
     - ``hge_level``
     - R9 built again by make from the committed files (commit 1f09a52) on a new machine, to GDS, sign-off PASS
     - +8.9 (sign-off, SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 after the ECO route (27 iterations); sign-off DRC passed
     - 8,654
     - ``top_route.rst``
   * - TR22
     - ``azov_hge``
     - the top of the current RTL built by make on a new machine from synthesis to GDS on R10's views (tree stage and routes on its tree-stage views), without the routed ECO; full sign-off run
     - -63.0 (sign-off, SS)
     - -239
     - -26.6 (SS), -12.2 (TT), -13.3 (FF)
     - 0 (first global route)
     - 0 after the detailed route; sign-off DRC passed
     - 10,646 (38,163 cells after synthesis)
     - ``top_route.rst``
