run,netlist,stage reached,WNS slow (ns),TNS slow (ns),hold WNS fast (ns),overflow,DRC count,cell area (um2),record
01-stand-in-fence,stand-in units,detailed placement,-1.435,-78.33,-2.000,,,711239,01-north-fence.rst
02-stand-in,stand-in units,detailed placement,0.452,0.00,-1.950,,,722801,01-north-fence.rst
03-rtl-tracking-stand-in,RTL with a tracking stand-in,detailed placement,0.025,0.00,-1.962,,,794174,
04-rtl,RTL,detailed placement,-1.259,-1.67,-1.989,,,790057,04-legalization-repair.rst
05-rtl-repaired,RTL,detailed placement,1.000,0.00,-1.989,,,789451,04-legalization-repair.rst
06-rtl-provable,RTL synthesized with -provable,detailed placement,0.984,0.00,-2.010,,,785797,06-provable-synthesis.rst
07-rtl,RTL,detailed placement,0.979,0.00,-1.781,,,802992,
chip-01-top-grid,pads and the placed partition's abstract,detailed route and GDS,,,,0,0,245,chip-01-top-grid.rst
chip-02-interim-signoff,pads and the placed partition's abstract,sign-off slack and layout checks,-20.803,-337.2,-9.184,0,0,245,chip-02-interim-signoff.rst
core-08-tree-first-repair,RTL,clock tree and repair (worst of four modes),-3.687,-38.28,-1.851,,,,core-08-mode-repair.rst
core-09-mode-repair,RTL,clock tree and repair (worst of four modes),0.516,0.00,0.100,,,,core-08-mode-repair.rst
core-10-channels-80um,RTL,global route (layout mode),0.484,0.00,-0.152,10430,,,core-09-channel-congestion.rst
core-11-channels-100-140um,RTL,detailed route (worst of four modes),0.108,0.00,-0.145,81,0,,core-09-channel-congestion.rst
core-12-routed-eco,RTL,routed with hold and load ECO (worst of four modes),0.097,0.00,0.055,81,0,879053,core-12-routed-signoff.rst
chip-03-partition-views,pads and the routed partition's signed views,detailed route and GDS with the partition,0.919,0.00,1.139,0,16,245,chip-03-partition-views.rst
core-13-electrical-eco,RTL,routed with electrical ECO (worst of four modes),0.088,0.00,0.052,81,0,878973,core-13-electrical-eco.rst
core-14-frozen-outline,RTL,routed with hold ECO and views (worst of four modes),0.178,0.00,0.059,84,1,887000,core-14-frozen-outline.rst
core-15-frozen-ecos,RTL,routed with hold and electrical ECOs (sign-off slack),-0.403,-0.40,0.060,59,0,884000,core-15-frozen-ecos.rst
core-16-test-budgets,frozen RTL,routed with ECOs (sign-off slack),0.150,0.00,0.039,139,0,883304,core-16-sample-bus-budgets.rst
core-17-sample-hold,frozen RTL,routed with ECOs (sign-off slack),0.082,0.00,0.050,145,0,877491,core-16-sample-bus-budgets.rst
core-18-zero-overflow,frozen RTL,routed with ECOs (flow timing),0.720,0.00,0.055,0,0,881437,core-18-zero-overflow.rst
core-19-last-electrical,frozen RTL,routed with ECOs (sign-off slack),0.135,0.00,0.030,0,0,881474,core-18-zero-overflow.rst
core-20-port-buffers,frozen RTL,routed with ECOs (sign-off slack),0.175,0.00,0.047,0,0,875954,core-18-zero-overflow.rst
chip-08-pad-buffers,pads and the partition of core-20,detailed route and GDS with fill,0.124,0.00,1.032,0,,410,chip-04-frozen-outline.rst
chip-09-output-buffers,pads and the partition of core-20,detailed route and GDS with fill,1.121,0.00,1.032,0,,,chip-04-frozen-outline.rst
chip-10-row-cut,pads and the partition of core-20,detailed route and GDS with fill,1.121,0.00,1.032,0,,,signoff-01-whole-runs.rst
chip-11-gatpoly-fill,pads and the partition of core-20,detailed route and GDS with fill,1.121,0.00,1.032,0,0,,signoff-02-whole-runs-pass.rst
core-21-clock-tree,core-20 (measured),clock tree figures on the final database,,,,,,,core-21-clock-tree.rst
core-22-budget-trial,RTL of core-20 with clk allowance 2.0 ns,routed with ECOs (not landed),0.113,0.00,0.026,,,,core-21-clock-tree.rst
core-23-sample-chains,core-22 with hold chains on the sample bus,routed with ECOs,0.004,0.00,0.003,,,,core-21-clock-tree.rst
chip-12-edge-band,pads and the partition of core-23,detailed route and GDS with fill,1.123,0.00,1.956,0,0,,signoff-03-release.rst
core-24-repair-buffers,1.0 RTL (befc246) without repair in global placement,detailed placement (not landed),0.916,0.00,,,,,core-24-repair-buffers.rst
core-25-clock-gating,gated RTL (b6f5517),routed with ECOs; whole run SIGNOFF OPEN (mutants),0.715,0.00,0.066,0,0,847963,core-25-clock-gating.rst
core-26-allowance,core-25 with clk allowance 2.2 ns at slow and ECO hold margin 0.08 ns (ee3961b),routed with ECOs; whole run SIGNOFF OPEN (mutants),0.239,0.00,0.046,0,0,851456,signoff-04-release-1.1.rst
chip-13-gated-core,pads and the partition of core-26,detailed route and GDS with fill; whole run SIGNOFF FAIL (gatesim; mutants open),1.452,0.00,1.056,0,0,,signoff-04-release-1.1.rst
core-27-reset-opened-gates,1.1 RTL with every clock gate open during reset (71e6a6c; built on 7f0787c),routed with ECOs; whole run SIGNOFF OPEN (mutants),0.417,0.00,0.101,0,0,854766,signoff-05-reset-opened-gates.rst
chip-14-reset-opened-gates,pads and the partition of core-27,detailed route and GDS with fill; whole run SIGNOFF OPEN (mutants; levels),1.298,0.00,1.022,0,0,,signoff-05-reset-opened-gates.rst
core-27-system-bench,core-27's layout with the second system bench in the sign-off (ef72586),routed with ECOs (not rebuilt); whole run SIGNOFF PASS,0.417,0.00,0.101,0,0,854766,signoff-06-system-bench.rst
chip-14-system-bench,chip-14's layout with the second system bench in the sign-off (ef72586),detailed route and GDS with fill (not rebuilt); whole run SIGNOFF PASS,1.298,0.00,1.022,0,0,,signoff-06-system-bench.rst
core-27-one-bench,core-27's layout with the testbench of 266fab3 (eleven runs),routed with ECOs (not rebuilt); whole run and release run SIGNOFF PASS,0.417,0.00,0.101,0,0,854766,signoff-07-release-1.1.rst
chip-14-one-bench,chip-14's layout with the testbench of 266fab3 (eleven runs),detailed route and GDS with fill (not rebuilt); whole run and release run SIGNOFF PASS,1.298,0.00,1.022,0,0,,signoff-07-release-1.1.rst
core-28-rtl-mends,RTL of bd56dae with the three mends,routed with ECOs from an empty build folder; whole run SIGNOFF PASS,0.248,0.00,0.074,0,0,855638,signoff-08-rtl-mends.rst
chip-15-rtl-mends,pads and the partition of core-28,detailed route and GDS with fill; whole run SIGNOFF PASS,1.062,0.00,0.867,0,0,,signoff-08-rtl-mends.rst
core-29-gate-copies,RTL of bd56dae; clock gate copies of dca5d9b,routed with ECOs (stages from the clock tree on rebuilt); whole run SIGNOFF PASS; make clock-tree passes; scan-in-proof inconclusive on dca5d9b and passes with the copies merged on 3c9b7f9 (rebuilt from an empty build folder to the same 17 recorded figures),0.871,0.00,0.086,0,0,863696,core-29-gate-copies.rst
chip-16-gate-copies,pads and the partition of core-29,detailed route and GDS with fill; whole run SIGNOFF PASS,1.431,0.00,0.754,0,0,,core-29-gate-copies.rst
