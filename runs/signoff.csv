name,figure,value
pixel_pair,bench_blend_pixels_per_clock,4
pixel_pair,bench_cycles,21291
pixel_pair,bench_opaque_pixels_per_clock,8
pixel_pair,bench_resolve_cycles_per_tile,128
pixel_pair,bench_setup_beats_per_clock,1
pixel_pair,bench_texture_pixels_per_clock,1
pixel_pair,bench_texture_stream_pixels_per_clock,0.637
pixel_pair,cell_area_um2,5812.51
pixel_pair,core_area_um2,13604.9
pixel_pair,die_area_um2,14113.4
pixel_pair,excepted_endpoints,0
pixel_pair,exceptions,4
pixel_pair,hold_slack_ns,0.002515
pixel_pair,period_ns,0.938
pixel_pair,power_mw,40.8462
pixel_pair,setup_slack_ns,0.009055
pixel_pair,synth_cells,30347
pixel_pair,timed_endpoints,27414
pixel_pair,wire_length_um,190351
rop,bench_blend_pixels_per_clock,4
rop,bench_cycles,21292
rop,bench_opaque_pixels_per_clock,8
rop,bench_resolve_cycles_per_tile,128
rop,bench_setup_beats_per_clock,1
rop,bench_texture_pixels_per_clock,1
rop,bench_texture_stream_pixels_per_clock,0.637
rop,cell_area_um2,13405.1
rop,core_area_um2,146895
rop,die_area_um2,150380
rop,excepted_endpoints,428
rop,exceptions,14
rop,hold_slack_ns,0.000199
rop,max_delays_ns,5.9375
rop,period_ns,0.9375
rop,power_mw,221.035
rop,setup_slack_ns,0.002656
rop,synth_cells,61365
rop,timed_endpoints,71892
rop,wire_length_um,654466
