run,netlist_instances,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,runtime_s,record
01-outline,52949,2_floorplan,,,,,,7487,51.3,3,01-outline.rst
02-power-grid,52063,3_pdn (stopped),,,,,,7415,45.6,5,02-power-grid.rst
03-unconstrained-scan,52063,6_place (stopped),-0.137,-6.820,-0.008,,,,49.4,40,03-unconstrained-scan.rst
04-pins-outside-die,52063,6_place,-0.183,-5.213,-0.008,0,,,49.5,56,04-pins-outside-die.rst
05-setup-repair,52063,6_place,0.093,0.000,-0.008,0,,,49.6,35,05-setup-repair.rst
06-placed-baseline,54047,6_place,0.057,0.000,-0.008,0,,8525,50.0,53,06-placed-baseline.rst
07-power-mesh,54047,6_place,0.050,0.000,-0.008,0,,8535,50.0,46,07-power-mesh.rst
08-corner-blockage,54047,6_place,0.050,0.000,-0.008,0,,8562,50.2,53,08-corner-blockage.rst
09-placed,54047,6_place,0.067,0.000,-0.008,0,,8587,50.3,46,09-placed.rst
10-trial-tree,54047,7_cts (trial),,,,,,8836,51.3,,10-trial-tree.rst
11-clock-tree,54047,7_cts,0.038,0.000,0.005,,,8811,51.2,28,11-clock-tree.rst
12-route-trials,54047,final (scratch tree),0.029,0.000,0.007,0,0,9260,,,12-route-trials.rst
13-routed,54047,final,0.060,0.000,0.006,0,0,8918,51.8,400,13-routed.rst
14-clean-signoff,54047,final (empty build),0.060,0.000,0.006,0,0,8918,51.8,4200,14-clean-signoff.rst
15-offset-equivalence,54047,proof of the offset units (netlist of run 14),,,,,,,,32,15-offset-equivalence.rst
16-control-mutants,54047,proofs of the surviving mutants (RTL),,,,,,,,,16-control-mutants.rst
17-shift-hold,54047,final,0.058,0.000,0.010,0,0,8888,51.7,480,17-shift-hold.rst
18-closure-signoff,54047,final (empty build),0.058,0.000,0.010,0,0,8888,51.7,5164,18-closure-signoff.rst
19-release,54047,final (empty build; release),0.058,0.000,0.010,0,0,8888,51.7,4994,19-release.rst
20-scratch-top,54047,scratch top routed with the views of run 19,,,,,,,,,20-scratch-top.rst
21-release-1.0.1,54047,final (empty build; release),0.058,0.000,0.010,0,0,8888,51.7,4987,21-release-1.0.1.rst
22-eco-1.1,53350,final ECO layout on release 1.0.1's rebuilt database,0.058,0.000,0.010,0,0,8893,51.7,410,22-eco-1.1.rst
23-eco-record,53350,ECO record run (sign-off FAIL: gate-level time-out),0.058,0.000,0.010,0,0,8893,51.7,7510,23-eco-record.rst
24-release-1.1,53350,final ECO layout (empty build; release),0.058,0.000,0.010,0,0,8893,51.7,6388,24-release-1.1.rst
25-grade-failing-set,53350,timing of release 1.1's final layout at 1.000 ns,-0.057,-10.558,,0,0,8893,51.7,4,25-grade-failing-set.rst
26-grade-first-layout,54140,final 1 GHz layout without spares (sign-off without gate level),0.029,0.000,0.010,0,0,8979,52.1,600,26-grade-first-layout.rst
27-grade-record,54140,final 1 GHz layout with spares (two record runs and a slack check; record not kept),0.043,0.000,0.011,0,0,8983,52.1,4400,27-grade-record.rst
28-grade-record-run,54140,final 1 GHz layout with spares (record run; sign-off PASS),0.043,0.000,0.011,0,0,8982,52.1,3710,28-grade-record-run.rst
29-release-1.2,54140,final layouts of 1.0.1 / 1.1 ECO / 1 GHz grade (empty build; release; grade figures),0.043,0.000,0.011,0,0,8982,52.1,9895,29-release-1.2.rst
30-metal-first-layout,54140,release 1.3 metal ECO layouts A to D (sign-off checks --only; D clean),0.043,0.000,0.011,0,0,8982,52.1,708,30-metal-first-layout.rst
31-metal-record,54140,release 1.3 metal ECO final layout (record run; sign-off PASS),0.043,0.000,0.011,0,0,8982,52.1,3965,31-metal-record.rst
32-release-1.3,54140,final layouts of 1.0.1 / 1.1 ECO / 1 GHz grade / 1.3 ECO (empty build; release; 1.3 ECO figures; 1.1 ECO and grade runs unfinished),0.043,0.000,0.011,0,0,8982,52.1,12450,32-release-1.3.rst
33-order-record,,final layouts of releases 1.1.1 and 1.3.1 (record runs; sign-off PASS both),0.039 / 0.043,0.000,0.010 / 0.011,0,0,8894 / 8982,,8920 / 5040,33-order-record.rst
