Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner for setup and at the fast corner
for hold, in ps. Area is the design area (cells and macros) in um^2 as the stage reports it. A dash means
the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001 (eight shards)
     - ea219d0
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,450
   * - 001 (four shards)
     - ea219d0
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,837
   * - 002
     - ea219d0
     - global placement (eight shards)
     - -1,600.7
     - -248,722
     - \-
     - \-
     - \-
     - 29,631
   * - 003
     - 5c67a30
     - global placement (four shards)
     - +24.2
     - 0
     - \-
     - \-
     - \-
     - 26,096
   * - 003
     - 5c67a30
     - clock tree and repair
     - met
     - 0
     - +5.3
     - \-
     - \-
     - 27,262
   * - 004
     - 11a224b
     - global route and repair (pins inside the die)
     - +16.5
     - 0
     - +6.7
     - 0
     - \-
     - 27,464
   * - 004
     - 11a224b
     - global route and repair (notch pins off the notch)
     - +1.5
     - 0
     - +6.7
     - 0
     - \-
     - 27,466
   * - 005
     - 11a224b
     - detailed route and fill (pins half outside the die)
     - \-
     - \-
     - \-
     - 0
     - 1,731
     - \-
   * - 005
     - 11a224b
     - detailed route and fill (notch pins off the notch)
     - \-
     - \-
     - \-
     - 0
     - 1,439
     - 27,466
   * - 005
     - 11a224b
     - detailed route and fill (memories at mid-track)
     - +7.6
     - 0
     - +6.9
     - 0
     - 17
     - 27,466
   * - 007
     - 64037da
     - CI on a clean checkout, detailed route and fill
     - +7.6
     - 0
     - +6.9
     - 0
     - 17
     - 27,466
   * - 008
     - 64037da
     - whole sign-off run on run 005's database
     - met
     - 0
     - met
     - \-
     - 16
     - \-
   * - 009
     - a47b9fb
     - detailed route (17 markers), then ECO with hold padding
     - -6.6
     - -6.6
     - +7.7
     - 0
     - 230
     - \-
   * - 010
     - 36d6775
     - detailed route and ECO (marked nets rerouted), grid at 6 um
     - +10.1
     - 0
     - +8.0
     - 1
     - 20
     - \-
   * - 011
     - a44d689
     - detailed route, ECO on the markers, fill
     - +24.9
     - 0
     - +7.0
     - 1
     - 1
     - 27,451
   * - 012
     - bce5656
     - whole sign-off run on run 011's database
     - +54.4
     - 0
     - +6.6
     - \-
     - 1
     - \-
   * - 014 (padding and tree trial)
     - a30784c
     - global route, stopped at the gate (lockup path)
     - -16.1
     - -16.1
     - +8.7
     - 3
     - \-
     - \-
   * - 014 (no lockup latch)
     - 2e4179d
     - global route, stopped at the gate (overflow)
     - +29.8
     - 0
     - +8.4
     - 4
     - \-
     - \-
   * - 014 (whole route after repair, M6 at 0.05)
     - 2e4179d and the route of ba46be3
     - global route, stopped at the gate (overflow)
     - +31.4
     - 0
     - +5.8
     - 3
     - \-
     - \-
   * - 014 (M6 without reserve)
     - ba46be3
     - detailed route (shorts at memory pins), ECO stopped at extraction
     - +5.7
     - 0
     - +7.9
     - 0
     - 22
     - \-
   * - 014
     - 9d036f6
     - detailed route, ECO, fill and GDS
     - +10.8
     - 0
     - +7.2
     - 0
     - 0
     - 27,264
   * - 014 (sign-off slack, routing, drc, power and ir)
     - 9d036f6
     - sign-off checks on run 014's final layout
     - +26.0
     - 0
     - +7.3
     - \-
     - 0
     - \-
   * - 015 (promotion RTL, first pass)
     - 798505a
     - detailed route, ECO, fill and GDS
     - +33.2
     - 0
     - +2.8
     - 0
     - 0
     - \-
   * - 015 (hold padded again after the whole route)
     - 219cf2d
     - detailed route, ECO, fill and GDS; sign-off slack check
     - +32.3
     - 0
     - +8.0
     - 0
     - 0
     - 28,176
   * - 016 (trunk at twice the width)
     - 219cf2d and a trial tree
     - detailed route, ECO, fill and GDS
     - +5.6
     - 0
     - +8.3
     - 2
     - 0
     - \-
   * - 017 (release candidate, spares clear of the strip ends)
     - 4b62b69
     - detailed route, ECO, fill and GDS
     - +33.2
     - 0
     - +1.4
     - 0
     - 0
     - \-
   * - 017 (hold margin 12 ps at the route stage)
     - 1aadb6e
     - detailed route, ECO, fill and GDS
     - +33.5
     - 0
     - +5.3
     - 0
     - 0
     - \-
   * - 017 (hold padded to 7 ps at the ECO stage)
     - 8a10418
     - detailed route, ECO, fill and GDS; whole sign-off run
     - +33.5
     - 0
     - +11.5
     - 0
     - 0
     - 28,287
   * - 018 (late ECO, copied cones)
     - 5247bf6
     - ECO stage, first route; stopped in the second round
     - -436.5
     - \-
     - +7.1
     - \-
     - \-
     - \-
   * - 019 (whole sign-off, new bench cases)
     - 5d273eb
     - whole sign-off run with --record on run 017's layout
     - +41.4
     - 0
     - +11.3
     - 0
     - 0
     - 28,287
   * - 020 (late ECO, first changed signals)
     - 7c95da0
     - patch step and its equivalence check; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 021 (late ECO, exact patch and promotion bound)
     - 9368cb0
     - ECO stage to GDS, four rounds of repair and routing
     - -116.6
     - -501,100
     - +2.1
     - 0
     - 0
     - \-
   * - 022 (late ECO, every reached input from the patched synthesis)
     - 03496d2
     - ECO stage to GDS, three rounds of repair and routing
     - +9.8
     - 0
     - +3.8
     - 0
     - 0
     - \-
   * - 023 (whole sign-off of the late ECO)
     - 75923d5
     - whole sign-off run on run 022's layout, built again; SIGNOFF OPEN on the two listed cell goals
     - +9.8
     - 0
     - +3.8
     - 0
     - 0
     - \-
   * - 024 (release runs)
     - 75923d5, 598d8ca
     - release bars: frozen SIGNOFF PASS, ECO SIGNOFF FAIL on the listed cells-added goal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 025 (late ECO, frozen cells locked through repair)
     - 598d8ca
     - ECO stage to GDS and whole sign-off run; SIGNOFF OPEN on the cells-added goal
     - +14.6
     - 0
     - +2.4
     - 0
     - 0
     - \-
   * - 026 (late ECO, laid-out gates kept: trial)
     - 2ffb679, ECO_PATCH_OPTIONS with --rectify
     - patch and ECO stage to its third round; stopped at extraction on three open nets, not taken
     - -56.5
     - \-
     - +8.5
     - \-
     - 0
     - \-
   * - 027 (make signoff, clean checkout)
     - b318fc1
     - both databases rebuilt to GDS and hand-off; frozen SIGNOFF PASS, ECO SIGNOFF OPEN on the cells-added
       goal
     - +41.4, +14.6
     - 0
     - +11.3, +2.4
     - 0
     - 0
     - \-
   * - 028 (defect mends, first layout with the group scan)
     - e60a039
     - global route; stopped by its own check on the retry scan's search path
     - -145.9
     - \-
     - +10.5
     - 1
     - \-
     - 28,127
   * - 028 (defect mends, reset bound at the output ports)
     - 9af2e2c
     - detailed route and own checks; the command's early run refused the bound, which matched no path
     - +32.7
     - 0
     - +10.0
     - 0
     - 0
     - 28,176
   * - 028 (defect mends, final layout)
     - f557d7e, views 9930f7b
     - GDS, hand-off views and own checks, all passed
     - +15.6
     - 0
     - +9.3
     - 0
     - 0
     - 28,178
   * - 029 (whole sign-off run of run 028's layout)
     - 9930f7b
     - 19 checks passed and none failed; ended with the machine's session before its verdict
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 030 (whole sign-off run of run 028's layout)
     - d613910
     - SIGNOFF PASS, 29 checks passed (the command's slack and drc checks)
     - +26.9
     - 0
     - +8.5
     - \-
     - 0
     - \-
   * - 031 (release run of run 028's layout)
     - 1e40491
     - SIGNOFF PASS with the release bars, 30 checks passed, the 30 recorded figures matched
     - +26.9
     - 0
     - +8.5
     - \-
     - 0
     - \-
   * - 032 (release 1.1 mends, first layout, LVT clock tree)
     - 6c49e50
     - detailed route; the own clock check refused the insertion delay (305.3 to 320.8 ps)
     - +14.9
     - 0
     - +9.0
     - 0
     - 0
     - 28,219
   * - 032 (SLVT clock tree, before the ECO stage's marker fix)
     - f68c909's clock settings
     - ECO stage; one open left at a repair buffer's pin
     - \-
     - \-
     - \-
     - 0
     - 1
     - 28,219
   * - 032 (release 1.1 mends, final layout)
     - f68c909, views ad49713
     - GDS, hand-off views and own checks, all passed
     - +23.2
     - 0
     - +7.8
     - 0
     - 0
     - 28,219
   * - 033 (whole sign-off run of run 032's layout)
     - a83ca7b
     - 26 checks passed, gatesim failed on the testbench's power-up grant; stopped during mutants
     - +26.2
     - 0
     - +6.5
     - \-
     - 0
     - \-
   * - 034 (whole sign-off run of run 032's layout)
     - 66547e9
     - SIGNOFF PASS, 29 checks passed (the command's slack and drc checks)
     - +26.2
     - 0
     - +6.5
     - \-
     - 0
     - \-
   * - 035 (release 1.2 mend, first trial with a retry line and a bit per VF)
     - a trial source, not in this history
     - detailed route at +18.5 ps and +11.6 ps hold; the own floorplan check refused 69.3% utilization
     - +18.5
     - 0
     - +11.6
     - 0
     - 0
     - 30,612
   * - 035 (release 1.2 mend, first layout)
     - f395ff2
     - global route; four one-track overflows after repair stopped the route script
     - +21.8
     - 0
     - +12.0
     - 4
     - \-
     - \-
   * - 035 (release 1.2 mend, final layout)
     - 7ca4ce8, views cb7bfe7
     - GDS, hand-off views and own checks, all passed
     - +22.8
     - 0
     - +8.1
     - 0
     - 0
     - 28,262
   * - 036 (whole sign-off run of run 035's layout)
     - 7441289
     - SIGNOFF PASS, 29 checks passed (the command's slack and drc checks)
     - +34.1
     - 0
     - +8.4
     - \-
     - 0
     - \-
   * - 037 (release 1.3 mend, first layout, the age ahead of the urgent scan alone)
     - cd687a7, views built but not kept
     - GDS, hand-off views and own checks, all passed; its sign-off run was stopped early when the age was
       moved ahead of every retry
     - +28.8
     - 0
     - +12.0
     - 0
     - 0
     - 27,988
   * - 037 (release 1.3 mend, final layout)
     - 4013e56, views 87e6b6f
     - GDS, hand-off views and own checks, all passed
     - +5.4
     - 0
     - +9.5
     - 0
     - 0
     - 27,988
   * - 038 (whole sign-off run of run 037's layout)
     - 87e6b6f
     - SIGNOFF PASS, 29 checks passed (the command's slack and drc checks)
     - +20.3
     - 0
     - +7.1
     - \-
     - 0
     - \-
   * - 039 (release 1.3 rebuilt from a clean checkout)
     - eed5b0c
     - GDS; the sign-off's drc check with --seed 5 failed on rule V0.M1.AUX.3 (one marker), the project's deck
       of short-edge gaps found 3,756 gaps
     - +5.4
     - 0
     - +9.5
     - 0
     - 0
     - 27,988
   * - 039 (signals on M2 to M7)
     - bad3308
     - GDS; the deck of short-edge gaps found 3,106 gaps of 23 nm on M3 beside the supply stacks' pads
     - +19.6
     - 0
     - +9.8
     - 0
     - 0
     - 27,983
   * - 039 (and the supply stacks' M3 pads 38 nm tall)
     - 5b9b701, views cf475e2
     - GDS, hand-off views and own checks, all passed; its sign-off run was stopped when the deck of short-
       edge gaps found 133 gaps of 24 nm
     - +16.8
     - 0
     - +8.3
     - 0
     - 0
     - 27,983
   * - 039 (final layout: signals on M2 to M7, M3 closed beside the pads while routing)
     - 607af02, views 1bcb1a7
     - GDS, hand-off views and own checks, all passed; no short-edge gap and no V0.M1.AUX.3 marker over the
       whole die
     - +16.9
     - 0
     - +10.0
     - 0
     - 0
     - 27,983
   * - 040 (whole sign-off run of run 039's final layout, stopped; drc with --seed 5 and slack on their own)
     - 061eda4
     - own checks all passed; lock, rebuilt, size, structure, design, placement, crossings, lvs, drc (--seed 5),
       slack and electrical passed; bench and coverage timed out building the model beside a CI rehearsal
     - +29.7
     - 0
     - +9.6
     - \-
     - 0
     - \-
   * - 041 (via-width rules over the whole die; whole sign-off run of run 039's final layout)
     - 7ee53b5
     - own checks all passed, no via of the router breaking a via-width rule; SIGNOFF PASS, 29 checks
       passed (the command's slack and drc checks)
     - +29.7
     - 0
     - +9.6
     - \-
     - 0
     - \-
