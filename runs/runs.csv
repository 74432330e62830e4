run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r00-synth,bf8d69d,synth,,,,,,543777,first synthesis with LANES 4; 26382 cells of which 1944 buffers; 7603 flops
r01-block-place,bf8d69d,place,1.588,0.000,,,,553998,block floor plan at 2610 x 3390 um; slow corner func with ideal clocks; 27516 cells; utilization 53.5% of the free area
r01-block-groute,bf8d69d,global_route,,,,15900,,553998,global route probe on the r01 placement; 23.2% usage; overflow concentrated east of x 1400 between y 600 and 1200
r02-columns-floorplan,bf8d69d,pdn,,,,,,,columns floor plan does not fit as planned at the 53% outline; fitted variant stops in grid channel repair (PDN-0179)
