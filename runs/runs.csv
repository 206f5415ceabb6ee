run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-first,placement,-223.0,-18974.7,-7.6,1,,13324.4
place-first-reset-untimed,placement,36.8,0.0,23.7,,,13332.5
place-one-carrier,placement,-482.7,-37179.6,0.7,2,,10870.6
place-one-carrier-reset-untimed,placement,43.3,0.0,23.3,0,,
synthesis-first,synthesis,-496.5,-60992.5,-42.5,,,12495.5
place-reset-bypass,placement,40.6,0.0,3.2,2,,11175.8
route-first,routed,39.0,0.0,10.3,0,0,11890.2
route-sized,routed,43.1,0.0,8.0,17,0,11784.2
signoff-clean,routed,43.1,0.0,8.0,17,0,11784.2
closure-baseline,global route,37.7,0.0,10.6,17,,
closure-margin-5ps,global route,35.8,0.0,9.2,18,,
closure-hold-delay-cells,global route,35.7,0.0,10.1,16,,
closure-scan-order-by-leaf,global route,27.9,0.0,10.4,12,,
closure-memory-clock-up,global route,34.3,0.0,10.1,22,,
closure-no-padding,global route,35.7,0.0,10.0,16,,
release-1.0,routed,36.1,0.0,9.3,16,0,11606.1
release-1.1,eco routed,36.1,0.0,9.3,,0,11608.1
hold-trim-padding,routed,36.1,0.0,9.6,21,0,11606.1
hold-trim-no-padding,routed,37.1,0.0,7.2,22,0,11577.8
hold-trim-no-padding-margin-12,routed,36.9,0.0,7.6,20,0,11589.4
release-1.2-first,routed,34.5,0.0,5.0,,0,11016.0
release-1.2,routed,39.3,0.0,2.9,,0,10984.4
release-1.3,routed,39.3,0.0,2.9,,0,10984.4
release-1.4-first-route,routed,40.4,0.0,7.0,,0,13081.2
release-1.4-unit-regions,placement failed,,,,,,
release-1.4-leaf-order,routed,16.8,0.0,8.9,,0,12975.3
release-1.4-placed,placement,30.6,0.0,1.0,,,12708.0
release-1.4,routed,29.0,0.0,4.9,,0,13006.9
release-1.4-record,routed,29.0,0.0,4.9,,0,13006.9
release-1.4-release,routed,29.0,0.0,4.9,,0,13006.9
release-1.5-first-route,routed,23.3,0.0,7.2,,0,12649.4
release-1.5-word-gates,routed,21.6,0.0,6.6,,0,12606.3
release-1.5-macro-buffers-kept,routed,25.6,0.0,7.2,,0,12558.4
release-1.5-spares-in-fence,routed,-76.4,,,,0,12629.9
release-1.5-one-buffer-at-a-time,routed,19.3,0.0,7.3,,0,12630.5
release-1.5-few-cells-after-tree,routed,35.0,0.0,7.7,,0,12606.4
release-1.5-few-cells,routed,13.4,0.0,8.3,,0,12567.4
release-1.5-test-clock-branch,routed,22.2,0.0,8.4,,0,12578.0
release-1.6-placed-phase-fanout,placement,-138.9,-8553.5,-3.3,,,
release-1.6-placed-phase-copy,placement,-45.7,-824.1,7.3,,,
release-1.6-placed-path1-above-lanes,placement,-120.7,-3947.6,-3.9,,,
release-1.6-placed-lane-for-control,placement,-44.7,-1871.0,6.7,,,
release-1.6-placed-combiner-guide,placement,-57.2,-1624.8,24.7,,,
release-1.6-first-route,routed,21.5,0.0,6.6,,0,14649.6
release-1.6-record,routed,21.5,0.0,6.6,,0,14649.6
release-1.6-release,routed,21.5,0.0,6.6,,0,14649.6
release-1.7-first-route,routed,9.7,0.0,8.5,,0,14689.8
release-1.7-record,routed,17.7,0.0,2.7,,0,14690.5
release-1.7-release,routed,17.7,0.0,2.7,,0,14690.5
release-1.8-2c-first-route,routed,15.5,0.0,6.3,,0,12559.3
release-1.8-2c-balance-centred,routed,20.6,0.0,-0.1,,0,12534.8
release-1.8-2c-balance-latest,routed,22.3,0.0,6.8,,0,12545.7
release-1.8-2c-record,routed,34.6,0.0,7.8,,0,12588.1
release-1.8-1c-record,routed,31.8,0.0,6.3,,0,10891.3
release-1.8-1c-release,routed,31.8,0.0,6.3,,0,10891.3
release-1.8-2c-release,routed,34.6,0.0,7.8,,0,12588.1
