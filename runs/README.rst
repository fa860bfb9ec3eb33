Runs
====

Each run below decided something about the flow or the floorplan. Timing is
setup in the high-rate mode at ss, with placement parasitics and ideal clocks
unless a tree was built. Area is the standard-cell area with taps, as
``report_design_area`` gives it less the eight SRAMs. Runs before r05 used
the first synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_outline.rst>`_ outline
     - synthesis, 45,898 cells
     -
     -
     -
     -
     -
     - 326,638
   * - `r02 <r02_fences.rst>`_ lane fences, registers
     - global placement diverged
     -
     -
     -
     -
     -
     -
   * - `r02 <r02_fences.rst>`_ lane fences, cones
     - global placement stopped
     -
     -
     -
     -
     -
     -
   * - `r03 <r03_switch_placement.rst>`_ switch fence
     - detailed placement
     - -0.595
     - -0.595
     - not run
     - not run
     - not run
     - 415,885
   * - `r04 <r04_sram_straps.rst>`_ SRAM straps
     - power grid, 4 of 8 bar straps
     -
     -
     -
     -
     -
     -
   * - `r03 <r03_switch_placement.rst>`_ switch fixed
     - detailed placement
     - -0.016
     - -0.016
     - not run
     - not run
     - not run
     - 416,069
   * - `r05 <r05_first_placement.rst>`_ second synthesis
     - detailed placement
     - +0.690
     - 0
     - not run
     - not run
     - not run
     - 388,812
   * - `r05 <r05_first_placement.rst>`_ tree trial
     - stock clock tree
     - -2.00
     - -24.27
     - -5.01 (ff)
     - not run
     - not run
     - 415,066
   * - `r06 <r06_scan_chains.rst>`_ scan chains
     - 16 chains stitched on the placed design
     - +0.669
     - 0
     - not run
     - not run
     - not run
     - not measured
   * - `r07 <r07_clock_tree.rst>`_ designed tree
     - designed clock tree on the placed design
     - +0.585
     - 0
     - -0.084 (ff)
     - not run
     - not run
     - not measured
   * - `r08 <r08_own_checks.rst>`_ own checks
     - own scripts on the tree database
     - +0.37
     - 0
     - +0.08
     - not run
     - not run
     - not measured
   * - `r09 <r09_clock_tree_gates.rst>`_ gate copies
     - clock tree v2 and repair
     - +0.37
     - 0
     - +0.08
     - not run
     - not run
     - not measured
   * - `r10 <r10_first_route.rst>`_ first route
     - detailed route, two passes
     - +0.07 (global route)
     - 0
     - +0.06
     - 25,482
     - 20,949 (router)
     - not measured
   * - `r11 <r11_routability.rst>`_ routability trials
     - global route, untimed placements
     -
     -
     -
     - 19,219 to 49,845
     -
     -
   * - `r12 <r12_first_signoff.rst>`_ first whole sign-off
     - sign-off on the first route
     - -0.872 (extracted)
     - see record
     - +0.001
     - 25,482
     - 26,722 (deck)
     - 404,193
   * - `r13 <r13_routable_outline.rst>`_ outline step 1
     - global route
     - +0.15 (tree)
     - 0
     - +0.08
     - 5,555
     - not run
     - not measured
   * - `r13 <r13_routable_outline.rst>`_ outline step 2, `r14 <r14_clock_slew.rst>`_ tree v3
     - global route
     - 0.00 (tree)
     - 0
     - +0.08
     - 1,625
     - not run
     - not measured
   * - `r15 <r15_frozen_outline_route.rst>`_ frozen outline
     - detailed route, two passes
     - -1.51 (global route)
     - -12.19
     - +0.07
     - 337
     - 20,340 (router)
     - not measured
   * - `r16 <r16_frozen_outline_signoff.rst>`_ whole sign-off
     - sign-off on the r15 route
     - -2.063 (extracted)
     - -107.8
     - +0.064 (ff)
     - 337
     - 9,302 (deck)
     - 419,602
   * - `r17 <r17_clock_insertion.rst>`_ balanced tree
     - repair after the tree
     - -0.464
     - -1.585
     - +0.076 (ff)
     - not run
     - not run
     - not measured
   * - `r18 <r18_repeater_strips.rst>`_ repeater strips, met1 held back
     - global route
     - -0.18
     - -0.50
     - +0.05
     - 14,742
     - not run
     - not measured
   * - `r18 <r18_repeater_strips.rst>`_ whole sign-off
     - sign-off on the first route round
     - -0.744 (extracted)
     - -47.86
     - +0.064 (ff)
     - 14,742
     - 8,936 (deck)
     - 417,633
   * - `r19 <r19_route_resume.rst>`_ route resumed from a saved round
     - one detailed route pass on r18's round
     - 
     - 
     - 
     - 14,742
     - 15,934 (router)
     - not measured
   * - `r20 <r20_floorplan_trials.rst>`_ trial A, unrotated rows without strips
     - global route
     - -1.37 (tree)
     - -182.0
     - not measured
     - 15,554
     - not run
     - not measured
   * - `r20 <r20_floorplan_trials.rst>`_ trial C, strips, output stage with its lanes
     - global route
     - -0.18
     - -2.10
     - +0.07
     - 293
     - not run
     - not measured
   * - `r20 <r20_floorplan_trials.rst>`_ trial C, second run: tree without branch level, 50 iterations, repair twice
     - global route
     - -0.26
     - -0.26
     - +0.06
     - 65
     - not run
     - not measured
   * - `r21 <r21_detailed_route.rst>`_ detailed route, first ECO round, whole sign-off run
     - signed-off checks: routing, DRC, LVS clean
     - -3.039 (extracted)
     - 126 endpoints, -16.07
     - +0.064 (ff)
     - 65 (first route)
     - 0 (router and deck)
     - 422,584 (sign-off cell area)
   * - `r22 <r21_detailed_route.rst>`_ second ECO round, whole sign-off run
     - signed-off checks: routing, DRC, LVS, slack clean
     - +0.011 (extracted)
     - 0
     - +0.063 (ff)
     - 65 (first route)
     - 0 (router and deck)
     - 422,901 (sign-off cell area)
   * - `r23 <r23_late_eco.rst>`_ four late ECO rounds, whole sign-off run
     - SIGNOFF PASS (30 checks)
     - +0.044 (extracted)
     - 0
     - +0.059 (ff)
     - 65 (first route)
     - 0 (router and deck)
     - 423,431 (sign-off cell area)
   * - `r24 <r24_release_build.rst>`_ release build from an empty folder, seven ECO rounds, whole sign-off run
     - SIGNOFF PASS (30 checks)
     - +0.074 (extracted)
     - 0
     - +0.060 (ff)
     - 65 (first route)
     - 0 (router and deck)
     - 423,431 (sign-off cell area)
   * - `r25 <r25_eco1_stand_in.rst>`_ ECO 1 on stand-ins of the released layout
     - edit proved (equiv, rtl, gatesim); route not clean
     - not read
     -
     -
     -
     - not run
     - 25 cells added
   * - `r26 <r26_eco1.rst>`_ release 1.0 rebuilt and signed off; ECO 1 on its final layout, release 1.1
     - release: SIGNOFF PASS (30 checks); ECO fifth layout: SIGNOFF PASS (31 checks), release run SIGNOFF PASS (32 checks)
     - release +0.074; ECO -1.880 (first), -0.58 (third, flag 2), +0.040 (fourth), +0.007 (fifth)
     - ECO -17.99 (first), -0.69 (third), 0 (fourth, fifth)
     - +0.060 (ff), release and fifth
     - 65 (first route)
     - 0 (router, release and ECO)
     - ECO: 25 cells added (first), 36 (third, fourth), 37 (fifth; 602 nets rerouted)
   * - `r27 <r27_release2_closure.rst>`_ release 2.0: closure from its causes, spare cells, trials
     - global route (trials 1 to 3), detailed route (trial 2)
     - +0.97 (place), +0.71 (tree), +0.42 (trial 2) and +0.35 (trial 3) at global route, estimates with the scaled RC
     - 0 before the route
     - +0.08 at global route
     - 31 (trials 1, 2, first route), 0 (trial 3, first route), 47 (trial 3, whole route after repair)
     - see the record
     - 448,287 (trial 3, global route)
   * - `r28 <r28_mended_rtl_layout.rst>`_ mended RTL: function checks, read data relayed at the gaps, ECO rounds on the extracted timing, a guided route for an SRAM pin net
     - sign-off run (FAIL: electrical, one SRAM pin; PASS after the second round's fifth run) and own checks
     - +0.84 (place, with the relays), -0.207 (extracted, before the first round), +0.138 (after it), +0.134 (sign-off, high mode at ss)
     - 0 at placement
     - +0.041 (ff, sign-off)
     - 2,529 (first route, 8 threads, no relays); 0 with the relays and the new adjustments, 13 after repair
     - 0 (router, each round)
     - 444,070 (cells, sign-off)
