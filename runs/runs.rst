Runs
====

One row a run that reached a stage of the layout flow or decided something.
Slacks are at the slow corner with ideal clocks, 5% derates and the
uncertainty of the limits, estimated from placement. Top figures rest on the
placed lane's abstract and are estimates. Hold, overflow and DRC are given
once routing is reached. From run 009 on, slacks of a routed top are the final
stage's or the sign-off's (rows marked sign-off), with propagated clocks and
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 14 10 10 8 10 8 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - 3b9c8af
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 2,443; top 6,002 after scan swap
   * - 002
     - fa7cbb3
     - ofb_lane
     - detailed placement
     - +98.1
     - 0
     - 
     - 
     - 
     - 2,899
   * - 002
     - fa7cbb3
     - ofb_top
     - detailed placement
     - +12.4
     - 0
     - 
     - 27% of the die in a trial global route
     - 
     - 8,058 in the strip
   * - 004
     - e781a17
     - ofb_lane
     - detailed placement
     - +102.4
     - 0
     - 
     - 
     - 
     - 2,991
   * - 004
     - e781a17
     - ofb_top
     - detailed placement
     - +41.3
     - 0
     - 
     - 
     - 
     - 7,995 in the strip
   * - 006
     - f841066
     - ofb_lane
     - SIGNOFF PASS, GDS
     - +56.0
     - 0
     - +4.8
     - 0
     - 0
     - 3,092
   * - 007
     - fcbd7fa
     - ofb_top
     - detailed placement, trial global route
     - +34.7
     - 0
     - 
     - 25.9% of the die
     - 
     - 67.0% of the strip
   * - 008
     - c2d50c0
     - ofb_top
     - detailed placement, trial global route
     - -16.4
     - -72
     - 
     - 5 tracks
     - 
     - 62.2% of the strip
   * - 009
     - d7eb588
     - ofb_top
     - GDS, first sign-off
     - -723.7
     - 
     - -48.7
     - 
     - 194,977 router violations
     - 
   * - 009
     - 7d78977
     - ofb_top
     - GDS
     - 
     - 
     - 
     - 1,801 tracks
     - 21,197 router violations
     - 
   * - 010
     - d3f2c0b
     - ofb_top
     - GDS
     - -1,010.4
     - -1,136,353
     - met
     - 445 tracks
     - 59,276 router violations
     - 
   * - 010
     - 86c4c00
     - ofb_lane
     - sign-off
     - +51.9
     - 0
     - +3.9
     - 0
     - 0
     - 3,169
   * - 010
     - 86c4c00
     - ofb_top
     - sign-off
     - -420.8
     - -672,800
     - +6.6
     - 3,524 tracks
     - 31,708 router markers, 3,257 DRC
     - 8,030
   * - 011
     - 66e7e16
     - ofb_top
     - GDS
     - -623.7
     - -471,271
     - met
     - 1,196 tracks
     - 12,329 router violations
     - 
   * - 011
     - 1b3633c
     - ofb_lane
     - sign-off
     - +51.9
     - 0
     - +3.9
     - 0
     - 0
     - 3,169
   * - 011
     - 1b3633c
     - ofb_top
     - sign-off
     - -613.7
     - -416,500
     - -1.4
     - 1,196 tracks
     - 14,294 router markers, 1,637 DRC
     - 7,879
   * - 012
     - 5214364
     - ofb_top
     - global route (scratch trials, 4 threads)
     - -151.5
     - -3,382
     - 
     - 84 tracks
     - 
     - 
   * - 012
     - 5214364
     - ofb_lane
     - sign-off
     - +48.8
     - 0
     - +11.4
     - 0
     - 0
     - 3,168
   * - 012
     - 5214364
     - ofb_top
     - sign-off
     - -627.5
     - -126,300
     - -1.7
     - 84 tracks
     - 3,094 router markers, 398 DRC
     - 8,531
   * - 013
     - ee52694, edited
     - ofb_top
     - routed repair (scratch trials, 8 threads)
     - -355.9 to -943.1
     - 
     - 
     - 41 to 44 tracks
     - 1,471 to 2,097 router violations
     - 
   * - 013
     - f6be090
     - ofb_lane
     - sign-off (release 1.0)
     - +48.8
     - 0
     - +11.4
     - 0
     - 0
     - 3,168
   * - 013
     - f6be090
     - ofb_top
     - sign-off (release 1.0; OPEN at 3f6250e)
     - -324.4
     - -155,300
     - +3.9
     - 41 tracks
     - 2,275 router markers, 253 DRC
     - 8,184
   * - 014
     - acb5657
     - ofb_lane
     - sign-off
     - +52.2
     - 0
     - +11.3
     - 0
     - 0
     - 3,168
   * - 014
     - acb5657
     - ofb_top
     - sign-off (FAIL, setup and hold met)
     - +5.9
     - 0
     - +8.1
     - 189 tracks
     - 3,174 router markers, 468 DRC
     - 8,362
   * - 016
     - 3e5b9f7
     - ofb_lane
     - sign-off (FAIL, power)
     - +52.2
     - 0
     - +11.3
     - 0
     - 0
     - 3,168
   * - 016
     - 3e5b9f7
     - ofb_top
     - sign-off (FAIL)
     - -157.6
     - -120,600
     - +7.0
     - 118 (global route's final congestion report)
     - 2,472 router markers, 196 DRC
     - 7,865
   * - 017
     - 2626e13
     - ofb_lane
     - sign-off (PASS)
     - +52.2
     - 0
     - +11.3
     - 0
     - 0
     - 3,168
   * - 017
     - 2626e13
     - ofb_top
     - sign-off (OPEN)
     - -48.8
     - -447
     - +6.6
     - 
     - 2,487 router markers, 193 DRC
     - 8,435
   * - 018
     - 01726fb
     - ofb_lane
     - sign-off (PASS)
     - +52.2
     - 0
     - +11.3
     - 0
     - 0
     - 3,168
   * - 018
     - 01726fb
     - ofb_top
     - sign-off (FAIL: constrained; the rest pending)
     - -150.2
     - -3,948
     - +5.5
     - 
     - 2,811 router markers, 278 DRC
     - 8,436
   * - 019
     - 38ff91c
     - ofb_lane
     - sign-off (PASS)
     - +52.2
     - 0
     - +11.3
     - 0
     - 0
     - 3,168
   * - 019
     - 38ff91c
     - ofb_top
     - sign-off (OPEN)
     - -42.5
     - -1,066
     - +1.5
     - 
     - 2,830 router markers, 296 DRC
     - 8,424
   * - 020
     - 0e1db46
     - ofb_lane
     - sign-off (PASS)
     - +52.2
     - 0
     - +11.3
     - 0
     - 0
     - 3,168
   * - 020
     - 0e1db46
     - ofb_top
     - sign-off (OPEN)
     - -38.4
     - -833
     - +3.6
     - 
     - 2,706 router markers, 239 DRC
     - 8,426
   * - 021
     - 5fe3586
     - ofb_lane
     - sign-off (PASS)
     - +35.6
     - 0
     - +10.8
     - 0
     - 0
     - 3,173
   * - 021
     - 5fe3586
     - ofb_top
     - sign-off (OPEN)
     - -52.0
     - -5,414
     - +9.3
     - 
     - 2,209 router markers, 129 DRC
     - 8,501
   * - 022
     - 370bc2a
     - ofb_lane
     - sign-off (PASS)
     - +64.9
     - 0
     - +11.6
     - 0
     - 0
     - 3,170
   * - 022
     - 6cb4b0c
     - ofb_top
     - routed, ECO (trial, flow's extraction)
     - -87.7
     - -208
     - +10.5
     - 
     - 1,515 router markers
     - 
   * - 022
     - b617745
     - ofb_top
     - routed, ECO (trial, flow's extraction)
     - -28.4
     - -264
     - +11.1
     - 
     - 1,599 router markers
     - 
   * - 022
     - 71c30a5
     - ofb_top
     - sign-off (OPEN)
     - +3.5
     - 0
     - +10.7
     - 
     - 1,613 router markers, 38 DRC
     - 8,606
   * - 023
     - 2a745f2
     - ofb_top
     - sign-off (OPEN, trial)
     - +16.3
     - 0
     - +8.9
     - 
     - 1,484 router markers, 26 DRC
     - 8,707
   * - 023
     - 05fec37
     - ofb_top
     - sign-off (OPEN)
     - +16.3
     - 0
     - +9.0
     - 
     - 1,485 router markers, 35 DRC
     - 8,709
   * - 024
     - none (trial A)
     - ofb_top
     - routed, ECO (trial, flow's extraction)
     - -70.8
     - -1,663
     - 
     - 
     - 2,303 router markers
     - 
   * - 024
     - none (trial B+A)
     - ofb_top
     - routed, ECO (trial, flow's extraction)
     - -109.3
     - -6,246
     - +5.3
     - 
     - 1,622 router markers
     - 
   * - 024
     - none (trial C)
     - ofb_top
     - routed, ECO (trial, flow's extraction)
     - -159.3
     - -4,675
     - +9.7
     - 
     - 2,110 router markers
     - 
   * - 024
     - e37307f
     - ofb_lane
     - sign-off (PASS)
     - +64.9
     - 0
     - +11.6
     - 
     - no marker
     - 3,170
   * - 024
     - e37307f
     - ofb_top
     - sign-off (OPEN)
     - +15.1
     - 0
     - +9.0
     - 
     - 1,414 router markers, 27 DRC
     - 8,709
   * - 025
     - none (trial, rules ahead of the detailed route)
     - ofb_top
     - routed repair (trial, flow's extraction)
     - +1.2
     - 0
     - +8.5
     - 
     - 1,792 router markers (technology LEF alone)
     - 
   * - 025
     - none (trial, pads and rules alone)
     - ofb_top
     - ECO (trial, flow's extraction)
     - +6.2
     - 0
     - +10.0
     - 
     - 1,358 router markers (rules counted)
     - 
   * - 025
     - none (trial, trunk in SLVT)
     - ofb_top
     - ECO (trial, flow's extraction)
     - +10.2
     - 0
     - +10.0
     - 
     - 1,325 router markers (rules counted)
     - 
   * - 025
     - 3f47ad0
     - ofb_lane
     - sign-off (PASS)
     - +64.9
     - 0
     - +11.6
     - 
     - no marker
     - 3,170
   * - 025
     - 3f47ad0
     - ofb_top
     - sign-off (OPEN)
     - +17.2
     - 0
     - +9.0
     - 
     - 1,333 router markers, 16 DRC
     - 8,709

Records
-------

Each run that decided something has a record beside this file:
001_first_synthesis.rst, 002_first_placement.rst,
003_reset_during_initialization.rst, 004_skid_depth.rst, 005_mutants.rst,
006_lane_routed.rst, 007_top_routability.rst, 008_detour_crossbars.rst,
009_top_first_route.rst, 010_complete_pass.rst,
011_hold_cells_and_straps.rst, 012_retimed_chains.rst,
013_release.rst, 014_staging_channels.rst,
015_scan_clock_and_crossings.rst (trials only, no sign-off run),
016_signoff_of_015.rst, 017_eco_and_input_delays.rst,
018_chain_ends_and_source_enable.rst, 019_routed_hold_trim.rst,
020_trim_margin.rst, 021_port_faults.rst,
022_fifo_reset_and_staging.rst, 023_clock_balance.rst,
024_short_edges.rst and 025_short_edge_rules.rst.
