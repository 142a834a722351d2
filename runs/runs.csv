run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
trial-synthesis,ec329a6,synthesis,+4 (estimate),0,,,,43185,18665,trial-placement.rst
trial-placement,ec329a6,detailed placement,-60.7,-332.1,,,,49660 + 6439 taps,19927,trial-placement.rst
floorplan-ir,9153e29,placement (IR),-70.2,-1058,,,,,,floorplan-ir.rst
congestion,a9b5225,global route (no timing),,,,5017 tracks (derated),,,,congestion.rst
first-route,a9b5225,GDS,+34.9,0,+3.2 (FF),0,0,60026 + taps,,first-route.rst
check-delta-alone,65dde37,synthesis (unit),-55.1 (estimate),,,,,15192,,check-delta-alone.rst
freeze-route,412d39d,GDS and whole sign-off (FAIL: gatesim),+29.8,0,+7.7,0,0,60590,9234,signoff-1.rst
eco-slew,b51fed2,GDS and whole sign-off (PASS),+29.8,0,+7.8,0,0,62812,9363,signoff-2.rst
clock-slew,4ef35f4,GDS and whole sign-off (PASS),+66.3,0,+11.1,0,0,63193,9454,signoff-3.rst
placement (CI build),c95ee90,detailed placement,-16.4,-29.2,,,,,,
clean-rebuild,903cf0d,GDS and whole sign-off (PASS),+66.3,0,+11.1,0,0,63193,9454,clean-rebuild.rst
clock-trunks,1876a4a,detailed route (tree and routing from the signed-off placement),+48.7,0,+2.3 (FF),4740 (global route),0,62790,,clock-slew.rst
code-and-tree,8159d62,GDS and whole sign-off (FAIL: record only),+89.1,0,+9.0,3108 (global route),0,60867,,signoff-4.rst
port-row-straps,a397fca,GDS,+39.7 (flow report),0,+8.3 (FF),,0,62880,,ir-hotspots.rst
release-candidate,46cbf9e,GDS and whole sign-off (PASS),+41.4,0,+9.7,3208 (global route),0,65245,9577,signoff-4.rst
release-1.0,d809628,clean rebuild: GDS; views and whole sign-off (PASS); release run (PASS),+41.4,0,+9.7,3208 (global route),0,65245,9577,release.rst
hold-diagnosis,d809628,hold census and hold repair trials on the release 1.0 layout,,,,,,13636 hold buffers of 65245,,hold-diagnosis.rst
run-a,afcbb1b with the delay cells taken out of the barred list,ECO (flow report; dropped: new placement),+21.7 (flow),0,+6.1 (FF flow),,,54010,,release-1.1-runs.rst
run-b,afcbb1b,GDS and sign-off of slack and limits (PASS),+56.1,0,+3.7,3134 (global route),0,53992,8719,release-1.1-runs.rst
fifth-signoff,afcbb1b,GDS and whole sign-off (FAIL: record only),+56.1,0,+3.7,3134 (global route),0,53992,8719,release-1.1-runs.rst
sixth-signoff,afcbb1b,whole sign-off with --record (PASS),+56.1,0,+3.7,3134 (global route),0,53992,8719,release-1.1-runs.rst
release-1.1,95ba176,clean rebuild: GDS; views and whole sign-off (PASS); release run (PASS),+56.1,0,+3.7,3134 (global route),0,53992,8719,release-1.1.rst
spares-trial,afcbb1b with flow/spares.tcl,GDS and sign-off of slack and limits (setup 1.0 ps under the base's bar),+40.4,0,+0.4 (SS),,0,54130,,release-1.2-runs.rst
base-1.2,0f2929e,GDS and whole sign-off of signoff/einj_base.toml with --record (PASS),+48.6,0,+1.1 (SS; +4.6 FF),,0,54130,8726,release-1.2-runs.rst
eco-first,0f2929e base with the LOG_STOP ECO,whole sign-off of signoff/einj.toml (FAIL: hold -0.05 ps at SS on rx_data[662]),+48.6,0,-0.05 (SS),,0,54130 (13 spares used),8726,release-1.2-runs.rst
eco-second,0f2929e base with the LOG_STOP ECO and a spare hold delay,whole sign-off of signoff/einj.toml with --record (PASS),+48.6,0,+3.3 (FF; +12.8 SS),,0,54130 (14 spares used),8726,release-1.2-runs.rst
release-1.2,2fea87f,clean rebuild: base and changed layout to GDS and views; whole sign-off (PASS); own checks (pass),+48.6,0,+3.3 (FF),,0,54130 (14 spares used),8726,release-1.2.rst
scan-1.3,a4d0e99 (release 1.2 layout with the LOG_STOP scan ECO),sign-off of frozen logic timing and clocks (PASS) and of layout and decks (PASS),+48.6,0,+4.3 (FF; +11.6 SS),,0,54130 (16 spares used),8726,release-1.3-runs.rst
scan-1.3-record,de4e7cb,whole sign-off of signoff/einj.toml with --record (PASS); own checks (pass),+48.6,0,+4.3 (FF; +11.6 SS),,0,54130 (16 spares used),8726,release-1.3-runs.rst
release-1.3,af449b5,clean rebuild: base and both changes to GDS and views; whole sign-off (PASS); own checks (pass); release run (PASS),+48.6,0,+4.3 (FF),,0,54130 (16 spares used),8726,release-1.3.rst
clear-1.4-first,95a2286 before its reset step (release 1.3 layout with the counter clear ECO),final stage timing: shift setup missed at SS,-55.6 (shift SS),-996.0,+2.9 (FF),,0,54130 (17 spares used),8726,release-1.4-runs.rst
clear-1.4-record,95a2286,whole sign-off of signoff/einj.toml with --record (PASS); own checks (pass),+48.6,0,+4.3 (FF; +11.6 SS),,0,54130 (17 spares used),8726,release-1.4-runs.rst
earlier-1.4,95a2286 (rebuilds of the base and the release 1.2 and 1.3 layouts),whole sign-off of signoff/einj_base.toml einj_log_stop.toml and einj_scan.toml (PASS all three),+48.6,0,+1.1 (base SS) +3.3 and +4.3 (FF),,0,54130,8726,release-1.4-runs.rst
release-1.4,ca9ec89,clean rebuild: base and the three changes to GDS and views; whole sign-off (PASS); own checks (pass); release run (PASS),+48.6,0,+4.3 (FF),,0,54130 (17 spares used),8726,release-1.4.rst
grade-start,d466104 (release 1.4 layout at 833.333 ps),timing by class with the release 1.4 sign-off parasitics (3 setup ends fail),-7.5,,+3.7 (FF),,0,54130,8726,release-1.5-runs.rst
grade-g1,before d8a7678 (synthesis read no clock; hold margin 6 ps),GDS; sign-off timing and clocks (PASS),+43.8,0,+2.0 (SS),3933 (global route),0,55352,,release-1.5-runs.rst
grade-g2,before d8a7678 (synthesis at the clock; hold margin 6 ps),GDS; sign-off timing and clocks (PASS),+19.0,0,+3.8 (FF),718 (global route),0,54911,,release-1.5-runs.rst
grade-g3,d8a7678 (no clock in synthesis; hold margin 9 ps),whole sign-off with --record (PASS),+43.8,0,+0.5 (SS),3732 (global route),0,55585,8770,release-1.5-runs.rst
grade-g4,d8a7678 with the receive pins repaired 7 ps early,GDS; sign-off slack and clocks (PASS),+47.2,0,+7.5 (FF; +12.5 SS),3754 (global route),0,55373,,release-1.5-runs.rst
grade-g5,d466104,whole sign-off of signoff/einj_1200.toml with --record (PASS); own checks (pass),+36.7,0,+7.1 (FF; +17.7 SS),2133 (global route),0,56966,8968,release-1.5-runs.rst
release-1.5-first,d466104,clean rebuild of both grades: the 1.125 GHz grade PASS with own checks; the 1.2 GHz grade FAIL (rebuilt: no scan chain table built),+36.7,0,+7.1 (FF),2133 (global route),0,56966,8968,release-1.5.rst
release-1.5,3d24d31,clean rebuild of both grades: GDS and views; whole sign-off of einj.toml and einj_1200.toml (PASS both); own checks (pass); release run of einj_1200 (PASS),+36.7,0,+7.1 (FF),2133 (global route),0,56966,8968,release-1.5.rst
earlier-1.5,b07fd1c (rebuilds of the base and the release 1.2 and 1.3 layouts),whole sign-off of einj_base.toml and einj_log_stop.toml (PASS); einj_scan.toml all but faults (disk full); its faults alone (PASS),+48.6,0,+1.1 (base SS) +3.3 and +4.3 (FF),,0,54130,8726,release-1.5.rst
grade-g8,trial settings of release 1.6 (layout g8),GDS; sign-off slack and clocks,+34.9,0,+4.2 (FF),10 (global route; 10 when detailed routing started),0,56116,,release-1.6-runs.rst
grade-g10,trial settings of release 1.6 (layout g10),GDS; sign-off slack and clocks,+58.4,0,+4.7 (FF),13 (29 when detailed routing started),0,55252,,release-1.6-runs.rst
grade-g11,g10 with the receive delay cells,GDS; sign-off slack and clocks,+38.6,0,+3.3 (FF),12 (20),0,55250,,release-1.6-runs.rst
grade-g13,g11 with scan_en given 12 cycles in the flow,GDS; sign-off slack,+17.2,0,+4.9 (FF),6 (38),0,54454,,release-1.6-runs.rst
grade-g14,g11 with scan_en's setup left to the mode files,GDS; sign-off slack,+32.6,0,+5.3 (FF),11 (69),0,54420,,release-1.6-runs.rst
grade-g15,g14 with a setup margin of 25 ps,GDS; sign-off slack,+66.2,0,+5.0 (FF),6 (35),0,54068,,release-1.6-runs.rst
grade-g16,4661540 (layout g16: g15 with M2 at 0.20 and every net routed again),whole sign-off of signoff/einj_1200.toml (all but record; then --record); own checks (pass),+63.0,0,+5.0 (FF; +13.9 SS),5 (7 when detailed routing started),0,54082,8783,release-1.6-runs.rst
release-1.6,4661540,clean rebuild of both grades: GDS and views; whole sign-off of einj.toml and einj_1200.toml (PASS both); own checks (pass); release run of einj_1200 (PASS),+63.0,0,+5.0 (FF),5 (global route; 7 when detailed routing started),0,54082,8783,release-1.6.rst
earlier-1.6,4661540 (clean rebuild of the base and the release 1.2 and 1.3 layouts),whole sign-off of einj_base.toml einj_log_stop.toml and einj_scan.toml (PASS each),+48.6,0,+1.1 (base SS) +3.3 and +4.3 (FF),,0,54130,8726,release-1.6.rst
wide-w1,trial settings of release 1.7 (layout w1: every channel at its slot's west end),GDS; flow timing,+57.7 (flow),0,+4.2 (FF; flow),4 (11 when detailed routing started),0,55784,,release-1.7-runs.rst
wide-w2,trial settings of release 1.7 (layout w2: macro 1 mirrored; pin edges in their gcells),GDS; flow timing,+45.5 (flow),0,+6.2 (FF; flow),12 (9),0,56227,,release-1.7-runs.rst
wide-w3,trial settings of release 1.7 (layout w3: w2 with scan_en to the mode files; receive figure; S8 early),GDS; flow timing,+50.8 (flow),0,+5.8 (FF; flow),20 (34),0,55404,,release-1.7-runs.rst
wide-w4,trial settings of release 1.7 (layout w4: w3 with every channel at its slot's west end),GDS; flow timing,+36.6 (flow),0,+2.6 (FF; flow),7 (15),0,55526,,release-1.7-runs.rst
wide-w5,6639d63 (layout w5: w4 without the whole route after the repairs),whole sign-off of signoff/einj_wide.toml with --record (PASS); own checks (pass),+75.3,0,+3.1 (FF; +0.016 SS),7 (6 when detailed routing started),0,55550,8874,release-1.7-runs.rst
wide-w6,trial settings of release 1.7 (layout w6: w3 without the whole route),GDS; flow timing,+54.4 (flow),0,+6.1 (FF; flow),20 (74),0,55394,,release-1.7-runs.rst
wide-w7,trial settings of release 1.7 (layout w7: w5 with no setup margin),GDS; flow timing,+7.6 (flow),0,,,0,54959,,release-1.7-runs.rst
wide-w8,trial settings of release 1.7 (layout w8: w5 with a setup margin of 15 ps),GDS; sign-off slack,,0,-0.26 (SS),,0,55332,,release-1.7-runs.rst
wide-w10,trial settings of release 1.7 (layout w10: w8 with the scan inputs repaired against the receive figure),GDS; sign-off slack and power,+36.4 (flow),0,,3 (47),0,55002,,release-1.7-runs.rst
release-1.7,eaf0b5a,clean rebuild of both grades and the derivative: GDS and views; whole sign-off of einj.toml einj_1200.toml and einj_wide.toml (PASS each); own checks (pass); five released layouts by sha256 (OK),+75.3 (wide),0,+3.1 (FF; wide),7 (6 when detailed routing started; wide),0,55550,8874,release-1.7.rst
earlier-1.7,1c8d3da (clean rebuild of eaf0b5a brought to 1c8d3da),whole sign-off of einj_base.toml einj_log_stop.toml and einj_scan.toml with the new shift mode (PASS each),+48.6,0,+1.1 (base SS) +3.3 and +4.3 (FF),,0,54130,8726,release-1.7.rst
west-w1,trial settings of release 1.8 (layout w1: the floorplan with the wide-bank derivative's flow settings),GDS; sign-off,+60.2 (sign-off),0,+5.2 (FF),353 (409 at the first route),2,53875,,release-1.8-runs.rst
west-w2,trial settings of release 1.8 (layout w2: port stage registers fenced in the port strip; vertical layers 0.10),route,+20.7 (flow),0,,37 (42),,57800,,release-1.8-runs.rst
west-w3,trial settings of release 1.8 (layout w3: w2 without the fence),GDS,+45.7 (flow),0,,2 (5),2,53683,,release-1.8-runs.rst
west-w4,trial settings of release 1.8 (layout w4: program SRAM 0.96 um over the log SRAM),GDS; sign-off,+59.6 (sign-off),0,+3.5 (FF),6 (4),0,54501,,release-1.8-runs.rst
west-w5,trial settings of release 1.8 (layout w5: M4 and M6 0.10),GDS,+41.6 (flow),0,,1 (2),0,54451,,release-1.8-runs.rst
west-w6,trial settings of release 1.8 (layout w6: receive and scan figure 2 ps; S0 10 ps early),GDS; sign-off slack,+59.3 (sign-off),0,+5.3 (FF),7 (0),0,54432,,release-1.8-runs.rst
west-w7,72104e7,GDS; whole sign-off with --record (PASS); own checks (pass),+57.3 (sign-off),0,+3.2 (FF),1 (1),0,54598,8682,release-1.8-runs.rst
west-w8,trial settings of release 1.8 (layout w8: w7 with every net routed again after the repairs),GDS,+34.6 (flow),0,,3 (1),0,54749,,release-1.8-runs.rst
west-w9,trial settings of release 1.8 (layout w9: w7 with two M5 pairs bare in the bands),GDS,+35.5 (flow),0,,0 (0),0,54779,,release-1.8-runs.rst
west-w10,trial settings of release 1.8 (layout w10: w9 with the port stage moves bounded at 45 ps of slew),GDS,+33.2 (flow),0,,0 (0),0,54775,,release-1.8-runs.rst
west-w11,trial settings of release 1.8 (layout w11: w10 with S7 held to the mean),GDS,+53.9 (flow),0,,1 (0),0,54465,,release-1.8-runs.rst
release-1.8,d3fb8f7,clean rebuild of both grades and both derivatives: GDS and views; whole sign-off of einj.toml einj_1200.toml einj_wide.toml and einj_west.toml (PASS each); own checks (pass); six released layouts by sha256 (OK); einj_west --release (PASS),+57.3 (west),0,+3.2 (FF; west),1 (when detailed routing started; west),0,54598,8682,release-1.8.rst
earlier-1.8,1ffd602 (clean rebuild of d3fb8f7 brought to 1ffd602),whole sign-off of einj_base.toml einj_log_stop.toml and einj_scan.toml (PASS each),,,,,0,,,release-1.8.rst
release-1.9-einj,911ce99,shift balance of the release 1.4 layout: GDS and views; whole sign-off of einj.toml with --record (PASS); own checks (pass),+48.5 (sign-off),0,+4.5 (FF),0,0,54156,8728,release-1.9-runs.rst
release-1.9-1200,911ce99,shift balance of the 1.2 GHz grade's layout: GDS and views; whole sign-off of einj_1200.toml with --record (PASS); own checks (pass),+63.0 (sign-off),0,+5.0 (FF),7 (before the stage),0,54087,8784,release-1.9-runs.rst
release-1.9-wide,911ce99,shift balance of the wide-bank derivative's layout: GDS and views; whole sign-off of einj_wide.toml with --record (PASS); own checks (pass),+75.3 (sign-off),0,+5.0 (FF),6 (before the stage),0,55565,8875,release-1.9-runs.rst
release-1.9-west,911ce99,shift balance of the west-edge derivative's layout: GDS and views; whole sign-off of einj_west.toml with --record (PASS); own checks (pass),+57.3 (sign-off),0,+4.5 (FF),1 (before the stage),0,54606,8684,release-1.9-runs.rst
rebuild-1.9,911ce99,clean clone: every layout and its views; eleven final DEFs by sha256 (OK); CI (pass),,,,,,,,release-1.9.rst
release-1.9-einj-release,c3f4552,whole sign-off of einj.toml with --release (PASS; record rows compared),+48.5 (sign-off),0,+4.5 (FF),0,0,54156,8728,release-1.9.rst
rebuild-1.9-c33ed70,c33ed70,clean clone: every layout and its views; eleven final DEFs by sha256 (OK); 27 views equal; CI at 8 threads (pass),,,,,,,,release-1.9.rst
release-1.9-release-c33ed70,c33ed70,whole sign-off with --release of einj (PASS 32) einj_1200 (PASS 31) einj_wide (PASS 32) and einj_west (PASS 31) on the clean clone,+48.5/+63.0/+75.3/+57.3 (sign-off),0,+4.5/+5.0/+5.0/+4.5 (FF),,0,,8728/8784/8875/8684,release-1.9.rst
