run,level,stage,rtl,flow,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,slvt_pct,note
r01,fru_slice,synthesis,2efeb2a,64b02f9,,,,,,19547,55891,,first full-size synthesis at LANES 2; timing met by the synthesis estimate with 1 ps
r01,fru_top,synthesis,c09c59e,64b02f9,,,,,,15413,19079,,slices as black boxes; timing met by the synthesis estimate with 4 ps
r02,fru_slice,placement,2efeb2a,64b02f9,-2.5,-6.8,0.0,,,21392,61297,8.8,first placement; worst path rst_n into the back end
r02,fru_top,placement,c09c59e,64b02f9,-2065.6,-1202842.0,0.0,,,156368,63378,36.7,edge cells in regions far from the pins and a slew-driven repair: see r02_top_placement.rst
r03,fru_top,placement,0c2c0f4,64b02f9,-356.0,-931.0,-7.2,,,,26935,12.9,edge cells locked at the slice pins; reset fan-out to the slice edges
r03,fru_slice,placement,1bf0b43,64b02f9,-44.9,-796.7,0.0,,,,58767,8.6,rst_n straight into thousands of synchronous resets
r04,fru_slice,placement,d06e62d,b32c97b,0.0,0.0,0.0,,,21036,57954,9.8,slice reset registered at its pin; worst path a vertical filter product at +13.7 ps; no barred cells from the floorplan repair
r04,fru_top,placement,d06e62d,b32c97b,0.0,0.0,-4.5,,,150576,26915,13.0,rst_core_n beside the fabric port; slice reset registers and band registers of the returns locked; see r04_edge_registers.rst
r05,fru_slice,placement,6c9068e,6c9068e,0.0,0.0,0.0,,,21036,57954,9.8,CI run on a clean clone; same as r04
r05,fru_top,placement,6c9068e,6c9068e,-1.2,-1.2,-7.6,,,150521,26623,12.4,CI run on a clean clone after test mode gates rail_off_req; the return hop into output buffer 1 moved from +8.7 to -1.2 ps
