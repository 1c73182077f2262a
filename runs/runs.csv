run,level,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
001,je_slice,2,synthesis,20,,,,,16910,89480,001-first-synthesis.rst
001,je_slice,1,synthesis,16,,,,,12504,57526,001-first-synthesis.rst
001,je_top,1,synthesis,6,,,,,7733,41341,001-first-synthesis.rst
002,je_slice,1,placement,30.0,0.0,-12.2,,,14137,60547,002-placement.rst
002,je_top,1,placement,3.1,0.0,25.7,,,148952,47202,002-placement.rst
003,je_slice,1,routed,19.6,0.0,8.3,0,0,14844,67839,003-slice-route.rst
004,je_slice,1,sign-off,30.0,0.0,5.5,,0,11882,,004-slice-signoff.rst
005,je_top,1,global route (spine 58%),-133.6,-5455.1,-35.5,up to 144%,,150245,,005-top-route.rst
005,je_top,1,routed (spine 40%),14.7,0.0,5.6,0,0,149769,54389,005-top-route.rst
006,je_top,1,routed (scan exits fixed),8.1,0.0,6.6,0,0,149710,,006-top-equivalence.rst
007,je_slice,1,routed (memory grid),12.9,0.0,8.8,0,0,14795,,007-slice-whole-run.rst
010,je_top,1,global route (scan budget half the period),-101.8,-2253.3,3.7,,,149898,,010-top-frozen-layout.rst
010,je_top,1,routed (scan budget 40%; queue at the west edge),13.8,0.0,5.2,,,149963,,010-top-frozen-layout.rst
010,je_top,1,global route (queue moved; scan pins free),-46.5,-124.8,-6.8,,,149901,,010-top-frozen-layout.rst
010,je_top,1,routed (scan pins by column),75.1,0.0,6.3,,0,149789,,010-top-frozen-layout.rst
012,je_top,1,sign-off (scan budget 40%),55.2,0.0,5.6,,0,149709,,012-top-whole-run.rst
012,je_top,1,global route (scan budget half the period),-82.9,-758.5,1.6,,,150094,,012-top-whole-run.rst
013,je_top,1,routed outside the flow (scan budget 40%; M7 over the slices),27.0,0.0,12.7,,,,,013-slice-supply-at-top.rst
013,je_top,1,global route (scan budget half the period; M7 over the slices),-79.9,-950.4,2.3,,,150089,,013-slice-supply-at-top.rst
014,je_top,1,routed (scan input stages),31.5,0.0,5.3,,0,149891,,014-top-at-budgets.rst
014,je_top,1,routed (M8 and M9 at 2 um; hold margin 10 ps),48.0,0.0,10.2,,0,149862,,014-top-at-budgets.rst
014,je_top,1,routed (wires over the slices spaced),66.5,0.0,10.5,,0,149968,55331,014-top-at-budgets.rst
014,je_top,1,sign-off,82.3,0.0,8.0,,0,149968,55331,014-top-at-budgets.rst
015,je_top,1,routed (lite_clk chain trimmed by Vt swaps),66.5,0.0,8.5,,0,149968,55331,015-lite-clk-trim.rst
015,je_top,1,flat timing func SS and FF,12.9,0.0,8.5,,,,,015-lite-clk-trim.rst
016,je_slice,1,sign-off (recorded and again),24.9,0.0,6.9,,0,,67077,016-both-levels-one-commit.rst
016,je_top,1,sign-off (recorded and again),82.3,0.0,8.0,,0,149968,55331,016-both-levels-one-commit.rst
017,je_slice,1,ECO screen (157 cells added; flow timing),12.7,0.0,5.6,,0,,,017-eco-layouts.rst
017,je_slice,1,ECO screen-flag (20 cells added; flow timing),12.6,0.0,5.6,,0,,,017-eco-layouts.rst
018,je_slice,1,sign-off screen (recorded),24.7,0.0,5.0,,0,,67233,018-revisions-signed-off.rst
018,je_top,1,sign-off screen (frozen could not run),82.3,0.0,8.0,,0,,55331,018-revisions-signed-off.rst
018,je_slice,1,sign-off screen-flag before the slew fix (electrical failed),24.7,0.0,5.0,,0,,67253,018-revisions-signed-off.rst
018,je_slice,1,ECO flag with the slew fix (flow timing),12.5,0.0,5.6,,0,,,018-revisions-signed-off.rst
018,je_slice,1,sign-off screen-flag (recorded),24.7,0.0,5.0,,0,,67253,018-revisions-signed-off.rst
018,je_slice,1,sign-off base release,24.9,0.0,6.9,,0,,67077,018-revisions-signed-off.rst
018,je_top,1,sign-off base release,82.3,0.0,8.0,,0,,55331,018-revisions-signed-off.rst
018,je_slice,1,sign-off screen-flag release,24.7,0.0,5.0,,0,,67253,018-revisions-signed-off.rst
018,je_top,1,sign-off screen-flag (recorded; frozen open),82.3,0.0,8.0,,0,,55331,018-revisions-signed-off.rst
018,both,1,CI on a clean clone (16 steps; rebuild equal to the signed-off base),,,,,0,,,018-revisions-signed-off.rst
019,je_slice,1,make signoff clean checkout: base release,24.9,0.0,6.9,,0,,67077,019-clean-checkout-signoff.rst
019,je_top,1,make signoff clean checkout: base release,82.3,0.0,8.0,,0,,55331,019-clean-checkout-signoff.rst
019,je_slice,1,make signoff clean checkout: screen,24.7,0.0,5.0,,0,,67233,019-clean-checkout-signoff.rst
019,je_top,1,make signoff clean checkout: screen (frozen open),82.3,0.0,8.0,,0,,55331,019-clean-checkout-signoff.rst
019,je_slice,1,make signoff clean checkout: screen-flag release,24.7,0.0,5.0,,0,,67253,019-clean-checkout-signoff.rst
019,je_top,1,make signoff clean checkout: screen-flag release (frozen failed),82.3,0.0,8.0,,0,,55331,019-clean-checkout-signoff.rst
019,je_top,1,decks seed 3 on the screen top,,,,,0,,,019-clean-checkout-signoff.rst
019,both,1,CI on a clean clone of 6e3988d (16 steps),,,,,0,,,019-clean-checkout-signoff.rst
019,both,1,CI on a clean clone of b198d3f (16 steps),,,,,0,,,019-clean-checkout-signoff.rst
020,je_slice,1,make signoff clean checkout of 92fd7a3: base release,24.9,0.0,6.9,,0,,67077,020-release-1.0.rst
020,je_top,1,make signoff clean checkout of 92fd7a3: base release,82.3,0.0,8.0,,0,,55331,020-release-1.0.rst
020,je_slice,1,make signoff clean checkout of 92fd7a3: screen,24.7,0.0,5.0,,0,,67233,020-release-1.0.rst
020,je_top,1,make signoff clean checkout of 92fd7a3: screen (rtl killed for memory),82.3,0.0,8.0,,0,,55331,020-release-1.0.rst
020,je_slice,1,make signoff clean checkout of 92fd7a3: screen-flag release,24.7,0.0,5.0,,0,,67253,020-release-1.0.rst
020,je_top,1,make signoff clean checkout of 92fd7a3: screen-flag release,82.3,0.0,8.0,,0,,55331,020-release-1.0.rst
020,je_slice,1,decks seeds 2 to 8 on the screen-flag slice,,,,,0,,,020-release-1.0.rst
020,both,1,CI on a clean clone of 92fd7a3 (16 steps),,,,,0,,,020-release-1.0.rst
020,je_top,1,screen top whole run alone at -j 4 in the clean clone,82.3,0.0,8.0,,0,,55331,020-release-1.0.rst
020,both,1,CI on a clean clone of 262102b (16 steps),,,,,0,,,020-release-1.0.rst
021,je_slice,1,make signoff clean checkout of 7dd6139: base release,24.9,0.0,6.9,,0,,67077,021-make-signoff-one-run.rst
021,je_top,1,make signoff clean checkout of 7dd6139: base release,82.3,0.0,8.0,,0,,55331,021-make-signoff-one-run.rst
021,je_slice,1,make signoff clean checkout of 7dd6139: screen,24.7,0.0,5.0,,0,,67233,021-make-signoff-one-run.rst
021,je_top,1,make signoff clean checkout of 7dd6139: screen,82.3,0.0,8.0,,0,,55331,021-make-signoff-one-run.rst
021,je_slice,1,make signoff clean checkout of 7dd6139: screen-flag release,24.7,0.0,5.0,,0,,67253,021-make-signoff-one-run.rst
021,je_top,1,make signoff clean checkout of 7dd6139: screen-flag release,82.3,0.0,8.0,,0,,55331,021-make-signoff-one-run.rst
021,both,1,CI on a clean clone of ceac9c4 (16 steps),,,,,0,,,021-make-signoff-one-run.rst
