run,date,commit,stage reached,setup WNS,TNS,hold WNS,overflow,DRC count,std-cell area,cells
placed-first,2026-12-22,88b833c,placement,-35.645,-1640.266,-0.696,,,,
placed-constraints,2026-12-22,88b833c+,placement,-3.309,-1920.614,-0.714,,,,
placed-repair,2026-12-22,b434239+,placement,0.236,0.000,0.100,,,1674954,95443
placed-unrepaired,2026-12-23,4698a4e+,placement,-2.809,-1363.536,-0.684,,,1779888,103540
placed,2026-12-23,4698a4e+,placement,0.293,0.000,0.101,,,1753180,102962
placed-7192144,2026-12-23,7192144,placement,0.683,0.000,0.100,,,1763150,100806
routed-first,2026-12-23,88b833c+,routed and filled,-0.040,-0.079,-0.049,0,0,,
routed,2026-12-23,c90d1b2+,GDS with seal ring and fill,-0.057,-0.097,-0.079,87,12,1852172,108116
routed-7192144,2026-12-23,7192144,detailed route,0.035,0.000,-0.150,59,12,,
routed-1fe0c22,2026-12-23,1fe0c22,detailed route (sign-off timing),-0.334,-0.334,0.063,28,0,,
routed-fe91c3f,2026-12-23,fe91c3f,detailed route and repair on extracted wires (sign-off timing),0.388,0.000,0.076,28,0,,
routed-0baa32a,2026-12-23,0baa32a,detailed route and repair on a 2419.20 um core (flow timing),0.384,0.000,0.077,72,0,1869900,
routed-0bdb3c5,2026-12-23,0bdb3c5,detailed route and repair on a 2419.20 um core (sign-off timing),0.304,0.000,0.083,111,0,,
routed-91674d2,2026-12-23,91674d2,detailed route and repair on the frozen 2449.44 um core (flow timing),0.196,0.000,0.073,92,0,1909736,
signoff-c10d470,2026-12-23,c10d470,whole sign-off (gatesim and rtl failed; lvs stopped),,,,92,0,,
signoff-ea39e9a,2026-12-23,ea39e9a,whole sign-off (28 passed; rtl failed),0.225,0.000,0.103,85,0,1897837,111862
signoff-d4bbb2c,2026-12-23,d4bbb2c,whole sign-off: SIGNOFF PASS,0.225,0.000,0.103,85,0,1897837,111862
reset-trees,2026-12-23,9b24fe7+,detailed route and repair with reset and scan-enable trees (flow timing),0.156,0.000,0.077,73,0,1923487,112338
scan-enable-timing,2026-12-23,9b24fe7+,detailed route and repair with scan_en timed in shift (flow timing),0.255,0.000,0.060,,,,
release-1.0,2026-12-23,9a702dc,whole sign-off from an empty build folder: SIGNOFF PASS,0.151,0.000,0.079,72,0,1918481,112397
compact-pads-90,2026-12-24,a8cdc56,derivative: detailed route and repair with east pads 90 um apart (flow timing),0.06,0.000,0.08,95,0,1926399,112699
compact-pads-88,2026-12-24,c024406,derivative: detailed route and repair with link pads 88 um apart (flow timing),0.49,0.000,0.09,164,0,1921141,112163
supply-corners,2026-12-24,a8cdc56,released chip: power and drop of both workloads at three corners,,,,,,,
release-1.1-minorca,2026-12-24,74d4d05,released chip: whole sign-off from an empty build folder: SIGNOFF PASS,0.151,0.000,0.079,72,0,1918481,112397
release-1.1-compact-first,2026-12-24,d489926,derivative: whole sign-off from an empty build folder (28 passed; drc failed on global Metal2 and GatPoly density),0.697,0.000,0.077,164,0,1921141,112163
compact-fill-drc,2026-12-24,f34dbd4,derivative: denser fill, sign-off drc alone: 3 of 3 passed,,,,,0,,
release-1.1-compact,2026-12-24,04e1f02,derivative: whole sign-off with denser fill: SIGNOFF PASS,0.697,0.000,0.077,164,0,1921141,112163
release-1.1-compact-bars,2026-12-24,d8e33c9,derivative: release bars: SIGNOFF PASS,0.697,0.000,0.077,164,0,1921141,112163
eco1-whole-cones,2026-12-24,268d0b3,revision 2: ECO stage copying whole cones; sign-off without function and decks: goal nets_rerouted 2392 over 2000,0.150,0.000,0.079,,0,1921491,112692
eco1-twins-1024,2026-12-24,b5fc243-,revision 2: twins from 1024 patterns; sign-off equiv failed on 4 response bits,,,,,,,112547
revision2-signoff,2026-12-24,b5fc243,revision 2: whole sign-off in the working build: SIGNOFF PASS,0.151,0.000,0.079,,0,1920546,112538
release-1.2a-minorca,2026-12-24,2101223,released chip: make signoff from a fresh clone (lock compared): SIGNOFF PASS,0.151,0.000,0.079,72,0,1918481,112397
release-1.2a-compact,2026-12-24,2101223,derivative: make signoff from a fresh clone: SIGNOFF PASS,0.697,0.000,0.077,164,0,1921141,112163
release-1.2a-eco1,2026-12-25,2101223,revision 2: make signoff in the released chip's clone: SIGNOFF FAIL (frozen and goals could not run: start database not built; 28 passed),0.151,0.000,0.079,,0,1920546,112538
release-1.2-minorca,2026-12-25,924b567,released chip: make signoff from a fresh clone (lock compared; power runs again after a full disk): SIGNOFF PASS 29 passed,0.151,0.000,0.079,72,0,1918481,112397
release-1.2-compact,2026-12-25,924b567,derivative: make signoff from a fresh clone (whole run again after a full disk): SIGNOFF PASS 29 passed,0.697,0.000,0.077,164,0,1921141,112163
release-1.2-eco1,2026-12-25,924b567,revision 2: make signoff in the released chip's clone (serially): SIGNOFF PASS 30 passed with frozen and goals,0.151,0.000,0.079,,0,1920546,112538
release-1.2-eco1-extra,2026-12-25,924b567,revision 2: drc with the kit's extra rules on its release GDS: PASS 3 of 3,,,,,0,,
release-1.2-compact-bars,2026-12-25,924b567,derivative: make release in its clone: SIGNOFF PASS 30 passed (record 19 of 19),0.697,0.000,0.077,164,0,1921141,112163
release-1.2-compact-extra,2026-12-25,924b567,derivative: drc with the kit's extra rules on its release GDS: PASS 3 of 3,,,,,0,,
release-1.2-eco1-bars,2026-12-25,924b567,revision 2: make release CHIP=minorca_eco1 in the released chip's clone: SIGNOFF PASS 31 passed (frozen and goals; record 19 of 19),0.151,0.000,0.079,,0,1920546,112538
release-1.2-minorca-bars,2026-12-25,924b567,released chip: make release in its clone: SIGNOFF PASS 30 passed (record compared),0.151,0.000,0.079,72,0,1918481,112397
mended-first-minorca,2026-12-25,7ecf425,released chip: routed timing of the mended RTL (6 threads),0.110,0.000,0.051,103,,,
mended-first-compact,2026-12-25,7ecf425,derivative: routed timing; placed utilization 67.0% over the check's 66%,0.077,0.000,-0.086,,,,
mended-compact-margin,2026-12-25,7ecf425+,derivative: routed timing with a repair hold margin of 0.21 ns (16647 hold buffers; not kept),0.030,0.000,0.014,,,,
mended-compact-holdpass,2026-12-25,616bce8,derivative: routed timing with the hold pass on sign-off's extraction (2133 buffers),0.086,0.000,0.091,206,,,
mended-first-minorca-signoff,2026-12-25,29e0a89,released chip: whole sign-off run stopped after mutants (12 of 20) and drc (M3Fil.h) failed,,,,,2,,
mended-minorca-signoff,2026-12-25,5c81372,released chip: make signoff in a fresh clone: SIGNOFF PASS 28 passed,0.329,0.000,0.107,103,0,2141734,122434
mended-compact-signoff,2026-12-25,5c81372,derivative: make signoff in a fresh clone: SIGNOFF FAIL 28 passed (drc: M2.j 34.36% and M3Fil.h 24.83%),0.228,0.000,0.106,206,2,2144540,
mended-eco1-signoff,2026-12-26,0e8e376,revision 2: make signoff in a fresh clone: equiv failed (response_data[11] and [14]); run ended by the kernel for want of memory,,,,,,,
mended-eco1-equiv,2026-12-26,20bde31,revision 2: twins against the routed base netlist; sign-off's equiv check alone PASS 6 of 6 (336 added; 178 removed; 669 nets),,,,,,,
mended-compact-signoff-2,2026-12-26,fcdaa8c,derivative: make signoff again after denser fill: SIGNOFF PASS 29 passed,0.228,0.000,0.106,206,0,2144545,121733
mended-eco1-signoff-2,2026-12-26,0762f0a,revision 2: make signoff of the mended stage: SIGNOFF FAIL 29 passed (lvs: layout extraction past its 60-minute limit on a loaded machine),0.333,0.000,0.107,,0,2143990,
review-minorca-signoff,2026-12-26,04a29c0,released chip of the review's mends: make signoff in a fresh clone: SIGNOFF FAIL 28 passed (lvs: layout extraction past its 60-minute limit),0.379,0.000,0.110,152,0,2117700,
review-compact-signoff,2026-12-26,04a29c0,derivative of the review's mends: make signoff stopped after 20 minutes to run again with patience 6 (routed setup +0.131 ns; hold +0.086 ns),,,,326,0,,
review-minorca-signoff-2,2026-12-26,812b846,released chip of the review's mends: make signoff again with patience 6: SIGNOFF PASS 29 passed,0.379,0.000,0.110,152,0,2117740,
review-compact-signoff-2,2026-12-26,812b846,derivative of the review's mends: make signoff again with patience 6: SIGNOFF FAIL 28 passed (electrical: slew at one SRAM data input at the typical and fast corners),0.298,0.000,0.105,326,0,2112800,
slew-minorca-signoff,2026-12-26,6f47162,released chip with the SRAM input-slew pass: make signoff from the repair stage: SIGNOFF PASS 29 passed,0.379,0.000,0.110,152,0,2117750,
slew-compact-signoff,2026-12-26,3242e1f,derivative with the SRAM input-slew pass: make signoff stopped 21 minutes in; electrical failed only on its pending row with nothing under it,,,,326,,,
slew-compact-signoff-2,2026-12-26,69f139b,derivative with the SRAM input-slew pass: make signoff: SIGNOFF PASS 29 passed,0.298,0.000,0.105,326,0,2112820,
slew-eco1-signoff,2026-12-26,6f47162,revision 2 on the new released database: make signoff stopped at eco-except-check (committed exceptions of the old base),,,,,,,
slew-eco1-signoff-2,2026-12-26,3242e1f,revision 2 on the new released database: make signoff; the sign-off command was ended by the kernel for memory beside two other runs,,,,,,,
slew-eco1-signoff-3,2026-12-26,69f139b,revision 2 on the new released database: make signoff: SIGNOFF PASS 30 passed,0.379,0.000,0.110,,0,2119860,
