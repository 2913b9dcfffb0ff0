Runs
====

Each row is one run of the flow; the record named beside it says what it
decided. WNS and TNS are setup at the slow corner, hold the worst of the fast
and slow corners, in ns. Utilization is standard cells without fill, decap
and taps plus macros, over the core.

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
     - cells
     - utilization
     - die (um)
     - record
   * - synth-10
     - 5477006
     - synthesis
     -
     -
     -
     -
     -
     - 44,776 logic
     -
     -
     - 01-first-synthesis
   * - synth-5
     - 5477006
     - synthesis
     -
     -
     -
     -
     -
     - 40,350 logic
     -
     -
     - 01-first-synthesis
   * - place-A
     - 7301c3f
     - placement
     - -0.556
     - -4.078
     - +0.032
     - not run
     - not run
     - 61,487
     - 56.0%
     - 2,600 x 1,733
     - 02-first-placements
   * - place-B
     - 00df249 and the tie merging of 958ec2f
     - placement
     - -0.016
     - -0.034
     - +0.031
     - not run
     - not run
     - 49,213
     - 53.5%
     - 2,600 x 1,733
     - 02-first-placements
   * - place-C
     - 455009d
     - placement
     - +0.016
     - 0
     - +0.033
     - not run
     - not run
     - 49,160
     - 50.8%
     - 2,667 x 1,778
     - 02-first-placements
   * - cts-A4
     - b99a353 on the place-A database
     - clock tree
     - -0.320
     - -1.582
     - +0.030
     - not run
     - not run
     - 64,137
     - 58.4%
     - 2,600 x 1,733
     - 03-clock-tree
   * - cts-C
     - b99a353
     - clock tree
     - -0.023
     - -0.045
     - +0.030
     - not run
     - not run
     - 52,127
     - 53.2%
     - 2,667 x 1,778
     - 03-clock-tree
   * - route-C
     - b99a353
     - routed, GDS, views, sign-off
     - -1.930 (sign-off -2.766)
     - -40.844
     - -0.243
     - 0
     - 0
     - 52,925
     - 53.5%
     - 2,667 x 1,778
     - 04-routing
   * - route-C2
     - margins trial, not kept
     - routed, GDS
     - -2.252
     - -23.256
     - -0.243
     - 0
     - 0
     - 53,141
     - 53.6%
     - 2,667 x 1,778
     - 04-routing
   * - repair-C
     - flow/repair.tcl on route-C (see record)
     - routed repair, two rounds, no GDS yet
     - -0.192 (own extraction, scaled as sign-off)
     - -0.384
     - +0.030
     - 0
     - 0
     - 
     - 
     - 2,667 x 1,778
     - 05-repair
   * - repair-4 trial
     - 2253a6b with 600 um wire splitting in the repair
     - one repair round on a copy of pass-2's routed database, not kept
     - -5.515
     - -28.394
     - -0.170
     - 0
     - 
     - 
     - 
     - 2,702 x 1,801
     - 07-third-pass
   * - pass-2
     - 2253a6b
     - make signoff from a clean checkout, complete
     - -0.885 (sign-off)
     - -5.868 (11 endpoints)
     - +0.049
     - 0
     - 0
     - 54,930
     - 53.3%
     - 2,702 x 1,801
     - 06-second-pass
   * - pass-3
     - 70a0c4a
     - make signoff from a clean checkout, complete
     - -1.973 (sign-off)
     - -8.458 (21 endpoints)
     - met
     - 0
     - 0
     - 54,490
     - 52.2%
     - 2,729 x 1,819
     - 07-third-pass
   * - pass-4
     - 2bbfb46
     - routed, one repair round, then stopped
     - -3.047 (repair round 1)
     - -93.162
     - +0.022
     - 0
     - 0
     - 
     - 
     - 2,729 x 1,819
     - 08-final-pass
   * - pass-5
     - d4786e4
     - routed, stopped in the first repair round
     - -1.546 (recovery)
     - -23.699
     - -0.021
     - 0
     - 0
     - 
     - 
     - 2,729 x 1,819
     - 08-final-pass
   * - pass-6
     - 1fc172f
     - make signoff from pass-5's routed database, complete
     - -0.099 (sign-off, recovery; setup +0.245)
     - -0.198 (2 endpoints)
     - +0.062
     - 0
     - 0
     - 54,438
     - 52.2%
     - 2,729 x 1,819
     - 08-final-pass
   * - pass-7a
     - 8f65e44
     - make signoff in a clean checkout; stopped in the first repair round
     - -2.731 (global route)
     - -93.029
     - -0.565 (global route, fast)
     - 0
     -
     -
     -
     - 2,729 x 1,819
     - 09-closure
   * - pass-7
     - d1332d1
     - make signoff from pass-7a's routed database, complete
     - +0.123 (repair); sign-off recovery met, port skew of the disp reset synchronizer over
     - 0.000
     - +0.030
     - 0
     - 0
     - 54,393
     -
     - 2,729 x 1,819
     - 09-closure
   * - reset-A
     - 8f65e44 (SDC only)
     - signoff run --only on pass-6's layout, reset as a clocked input
     - +0.245 (recovery +1.863)
     -
     - -0.236 (removal, before hold repair)
     -
     -
     -
     -
     - 2,729 x 1,819
     - 09-closure
   * - reset-B
     - 7362751 (SDC only)
     - signoff run --only on pass-7's layout, reset bounded from the ideal edge
     - +0.325 (recovery +1.006)
     -
     - +0.055
     -
     -
     -
     -
     - 2,729 x 1,819
     - 09-closure
   * - eco-5, eco-6
     - 9109f6d, 4738597
     - make eco on pass-6's final database
     - -0.120 (stage, slow)
     - -0.255
     - +0.032
     - 0
     -
     - 60 added, 0 moved
     -
     - 2,729 x 1,819
     - 10-eco
   * - eco-7
     - 7362751
     - make eco on pass-7's final database
     - +0.122 (stage, slow)
     - 0.000
     - +0.030
     - 0
     -
     - 58 added, 0 moved
     -
     - 2,729 x 1,819
     - 09-closure
   * - release-1
     - b6b006f
     - make signoff from an empty build folder, both revisions; SIGNOFF PASS for staghorn
     - +0.275 (sign-off)
     - 0.000
     - +0.060
     - 0
     - 0
     - 54,497
     - 52.2%
     - 2,729 x 1,819
     - 11-release
   * - release-2
     - ce12154
     - make signoff from an empty build folder: release 1.0's base, then the fix ECO (staghorn 1.1) and the stacked edge ECO (staghorn_eco 1.1); SIGNOFF PASS for both
     - +0.275 and +0.284 (sign-off)
     - 0.000
     - +0.060 and +0.059
     - 0
     - 0
     - 54,497 and 54,476
     - 52.2%
     - 2,729 x 1,819
     - 12-release-1.1
   * - late-abandon
     - 4a865d4
     - sign-off of lock, design, bench, coverage, mutants and gatesim on release-2's build of both 1.1 revisions, with the late_abandon case; all pass
     -
     -
     -
     -
     -
     - 54,497 and 54,476
     - 52.2%
     - 2,729 x 1,819
     - 13-late-abandon
   * - s24-bench
     - a52375a
     - staghorn24: sign-off's bench check on release 1.1's base sources at 10 multipliers, all twelve runs pass; coverage and mutants at e8983be
     -
     -
     -
     -
     -
     -
     -
     -
     - 14-staghorn24-first-pass
   * - s24-pass-1
     - 26b4055
     - staghorn24's first full pass to GDS and a sign-off run of every check; SIGNOFF FAIL on rtl, crossings (a configuration name, since corrected) and record; the project's scripts pass
     - +0.305 (sign-off)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - 0
     - 59,535
     - 51.1%
     - 2,790 x 1,860
     - 14-staghorn24-first-pass
   * - rebuild-1.1
     - a52375a
     - make signoff-released from a clean checkout, beside s24-pass-1: release 1.0's base and both 1.1 revisions rebuilt, byte for byte through the base revision's DEF; SIGNOFF PASS for both, figures as recorded
     - +0.275 and +0.284 (sign-off)
     - 0.000
     - +0.060 and +0.060
     - 0
     - 0
     - 54,497 and 54,478
     - 52.2%
     - 2,729 x 1,819
     - 14-staghorn24-first-pass
   * - s24-outline
     - 2630d8d
     - staghorn24 on the derived outline, in the working build, through detailed routing: placement 49.2%, no global-route overflow
     - -0.054 (global route)
     - -0.086
     - +0.027
     - 0
     - 0
     -
     -
     - 2,762 x 1,841
     - 14-staghorn24-first-pass
   * - rtl-a
     - 64a73be, uncommitted
     - staghorn24 floorplan with packed arrays, -nordff, -nofsm and named flops; rtl check alone: 50 RTL and 22 netlist registers unpaired
     -
     -
     -
     -
     -
     - 45,110 logic
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-e1
     - 64a73be, uncommitted
     - as rtl-a without -nofsm, consumer state kept in its encoding; rtl check alone: 50 and 22 unpaired
     -
     -
     -
     -
     -
     - 45,043 logic
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-e2
     - 64a73be, uncommitted
     - rtl-e1 with the point fields; rtl check alone: 38 and 26 unpaired, macro inputs pass
     -
     -
     -
     -
     -
     - 45,235 logic
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-e3
     - 64a73be, uncommitted
     - rtl-e2 with the frame limits; rtl check alone: 3 RTL registers unpaired (merges that the check pairs)
     -
     -
     -
     -
     -
     - 45,318 logic
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-e4
     - 64a73be, uncommitted
     - rtl-e3 with the FIFO's top Gray bits from the binary counts (dropped); 1 RTL register unpaired
     -
     -
     -
     -
     -
     - 45,412 logic
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-e5
     - 64a73be, uncommitted
     - rtl-e4 with a 27-bit vertical_terms (dropped); no register unpaired
     -
     -
     -
     -
     -
     - 44,885 logic
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24-base
     - 64a73be, uncommitted
     - rtl-a's netlist placed without timing weights
     - -0.003 (placement)
     - -0.003
     - +0.064
     -
     -
     -
     - 49%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24-td
     - 64a73be, uncommitted
     - rtl-a's netlist placed timing-driven
     - +0.451 (placement)
     - 0.000
     - +0.064
     -
     -
     -
     - 49%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24-closure-dev
     - 64a73be, uncommitted
     - rtl-e3's netlist, timing-driven, through detailed routing; rtl check alone on its placement (rtl-p3) passes
     - +0.015 (global route)
     - 0.000
     - +0.029
     - 0
     - 0
     -
     - 52% routed
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-l1
     - 64a73be, uncommitted
     - rtl-p3 without the consumer-state patch, placed; rtl check alone passes
     - +0.116 (placement)
     - 0.000
     - +0.066
     -
     -
     - 45,090 logic
     - 49%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - rtl-l2
     - 64a73be, uncommitted
     - rtl-l1 with the stock synthesis script, placed; rtl check alone passes
     - +0.116 (placement)
     - 0.000
     - +0.066
     -
     -
     - 45,090 logic
     - 49%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24-record-1
     - 42ebadb
     - make signoff-staghorn24 SIGNOFF_FLAGS=--record from an empty build folder; SIGNOFF FAIL on crossings (a configuration name), rtl passes; layout check and routed macro clock advance fail
     - +0.900 (sign-off)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - 0
     - 58,535
     - 51.9%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24-record
     - 96c154c
     - the same from a new clean checkout with the crossing entry and staghorn24's pin-order files; SIGNOFF PASS (30 passed, rtl included); layout check and routed macro clock advance fail
     - +0.900 (sign-off)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - 0
     - 58,535
     - 51.9%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24eco-a
     - bee97b4
     - edge ECO on s24-record-1's final database; sign-off stopped after fanout, port buffer and frozen placement failed
     - -0.007 (ECO stage)
     - -0.007
     - +0.032
     -
     -
     -
     - 52%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24eco-b
     - bee97b4
     - the ECO stage again from the same start: DEF and netlist equal to s24eco-a, database bytes and object numbers not
     - -0.007 (ECO stage)
     - -0.007
     - +0.032
     -
     -
     -
     - 52%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24eco-c
     - 74a0bd4
     - the corrected ECO stage; every sign-off check passes in two partial runs (59 cells added, none moved)
     - +0.084 (ECO stage)
     - 0.000
     - +0.032
     -
     - 0
     -
     - 52%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24eco-d
     - 74a0bd4
     - the corrected ECO stage again from the same start: database byte-equal to s24eco-c
     - +0.084 (ECO stage)
     - 0.000
     - +0.032
     -
     -
     -
     - 52%
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24adv-900
     - 74a0bd4, uncommitted
     - tree stage from s24-record's placement with the macro branch's buffers 900 um apart: bank_o2's clock 1.910 ns (1.982 at 600); not kept
     - +0.011 (tree)
     - 0.000
     - +0.030
     -
     -
     -
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24adv-1200
     - 74a0bd4, uncommitted
     - the same at 1,200 um: bank_o2's clock 2.114 ns; not kept
     - +0.011 (tree)
     - 0.000
     - +0.028
     -
     -
     -
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24skew-sd1
     - 993be3e, uncommitted
     - tree stage from s24-record's placement with a dlygate4sd1 on the clock leaves of bank_o0's and bank_o2's registers: advances 0.672 and 0.571 ns
     - +0.011 (tree)
     - 0.000
     - +0.029
     -
     -
     -
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24skew-sd3
     - 993be3e, uncommitted
     - the same with dlygate4sd3: advances 1.049 and 0.951 ns; routed, then stopped after the first repair round
     - +0.496 (repair 1)
     - 0.000
     - -0.014 (repair 1)
     -
     -
     -
     -
     - 2,762 x 1,841
     - 15-staghorn24-closure
   * - s24leaf-tree
     - c5cda5a
     - tree stage from s24-record's placement with the committed delay-gate setting: bank_o0 1.049 ns, bank_o2 0.951 ns at the slow corner
     - +0.011 (tree)
     - 0.000
     - +0.030
     -
     -
     -
     -
     - 2,762 x 1,841
     - 16-release-2.0
   * - release-2.0-a
     - c5cda5a
     - make signoff from an empty build folder: release 1.1 of both revisions, SIGNOFF PASS and every project script; ``--release`` passes
     - +0.275 and +0.276 (sign-off)
     - 0.000
     - +0.060 and +0.058
     - 0
     - 0
     - 54,497 and 54,475
     - 52.2%
     - 2,729 x 1,819
     - 16-release-2.0
   * - release-2.0-a (staghorn24)
     - c5cda5a
     - the same run's staghorn24 half to its final database: delay cells 625, routed advance met; electrical (one pin 308.7 fF against 300), the floorplan check's clock trace and staghorn24_eco's removed-cell names failed; stopped
     - +0.923 (sign-off)
     - 0.000
     - +0.050
     - 0
     - 0 (router)
     - 58,502
     - 51.9%
     - 2,762 x 1,841
     - 16-release-2.0
   * - s24-release
     - 6f438eb to ab59f69
     - make signoff-staghorn24 from an empty build folder: staghorn24 SIGNOFF PASS (30 passed) and every project script, ``--release`` passes
     - +0.923 (sign-off)
     - 0.000
     - +0.050
     - 0
     - 0
     - 58,540
     - 51.9%
     - 2,762 x 1,841
     - 16-release-2.0
   * - s24-release (staghorn24_eco)
     - 6f438eb to ab59f69
     - the edge ECO on that base (59 added, 0 moved): every project script passes; its sign-off run was killed out of memory and run again alone in the same checkout: SIGNOFF PASS (31 passed); ``--release`` passes
     - +0.198 (sign-off)
     - 0.000
     - +0.050
     - 0
     - 0
     - 58,521
     - 51.9%
     - 2,762 x 1,841
     - 16-release-2.0
   * - release-2.0-b
     - c8fc441
     - make signoff from an empty build folder, all four builds in one command: release 1.1 of both revisions, SIGNOFF PASS (31 passed each) and every project script; recorded figures equal release-2.0-a's
     - +0.275 and +0.276 (sign-off)
     - 0.000
     - +0.060 and +0.058
     - 0
     - 0
     - 54,497 and 54,475
     - 52.2%
     - 2,729 x 1,819
     - 17-one-command
   * - release-2.0-b (staghorn24)
     - c8fc441
     - the same run's staghorn24 and staghorn24_eco: SIGNOFF PASS (30 and 31 passed) and every project script; recorded figures equal s24-release's
     - +0.923 and +0.198 (sign-off)
     - 0.000
     - +0.050 and +0.050
     - 0
     - 0
     - 58,540 and 58,521
     - 51.9%
     - 2,762 x 1,841
     - 17-one-command
