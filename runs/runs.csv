run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
block_synth_1,e12b92f,block,synth,-1.29,,,,,102427,"5,708 cells, 1,171 registers, 49 clock gates; estimate of synthesis; flow files not yet committed"
block_place_1,e12b92f,block,place,-0.784,-22.5,,,,127772,"medium synthesis effort, repair within footprint; slow corner, ideal clocks"
block_place_2,e12b92f,block,place,-0.541,-5.5,,,,129733,"high synthesis effort, repair at high effort; slow corner, ideal clocks"
block_place_3,e12b92f,block,place,-0.673,-2.741,0.246,,,131275,"RTL with 1,171 registers; chain outputs only; early sign-off PARTIAL"
block_cts_1,e12b92f,block,cts,-0.691,-3.2,0.053,,,134931,"tree built, SDC read again, setup and hold repaired"
block_route_1,e12b92f,block,route,-0.612,-2.491,0.056,843,0,137005,"slow corner setup, fast corner hold; extracted parasitics"
block_synth_2,e12b92f,block,synth,-1.32,,,,,102358,"5,682 cells, 1,172 registers; estimate of synthesis"
block_place_4,e12b92f,block,place,-0.656,-3.029,0.246,,,132070,"laypnr settings kept in the database; chain paths only"
block_route_2,e12b92f,block,route,-0.555,-2.560,0.065,799,0,136325,"sign-off: registers -0.216 (chn_in to PAL), outputs -0.506"
block_route_3,e12b92f,block,route,-0.575,-2.692,0.065,796,0,136913,"setup margin 0.15; sign-off: registers -0.214, outputs -0.586"
block_place_5,e12b92f,block,place,-0.659,-3.021,0.248,,,132070,"repair closes paths within reach; early sign-off PARTIAL"
block_cts_2,e12b92f,block,cts,-0.710,-5.8,0.056,,,135385,"tree built, SDC read again, setup and hold repaired"
block_route_4,e12b92f,block,route,-0.657,-2.404,0.066,536,0,138820,"sign-off: every register met at all corners, chain outputs -0.600; grid, clocks, electrical, routing pass"
