name,figure,value
hog_detector,bench_cycles_per_strip,990
hog_detector,cell_area_um2,952295
hog_detector,core_area_um2,4.41061e+06
hog_detector,die_area_um2,4.67384e+06
hog_detector,excepted_endpoints,28666
hog_detector,exceptions,21
hog_detector,hold_slack_ns,0.030588
hog_detector,max_delays_ns,50
hog_detector,period_ns,10
hog_detector,power_mw,41.4265
hog_detector,setup_slack_ns,0.341668
hog_detector,synth_cells,31964
hog_detector,timed_endpoints,45014
hog_detector,wire_length_um,2.54794e+06
hog_detector_eco,bench_cycles_per_strip,990
hog_detector_eco,cell_area_um2,956590
hog_detector_eco,core_area_um2,4.41061e+06
hog_detector_eco,die_area_um2,4.67384e+06
hog_detector_eco,excepted_endpoints,28780
hog_detector_eco,exceptions,21
hog_detector_eco,hold_slack_ns,0.038777
hog_detector_eco,max_delays_ns,50
hog_detector_eco,period_ns,10
hog_detector_eco,power_mw,41.5883
hog_detector_eco,setup_slack_ns,0.372705
hog_detector_eco,synth_cells,32202
hog_detector_eco,timed_endpoints,45172
hog_detector_eco,wire_length_um,2.61248e+06
