run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells,commit,note
001,2026-12-22,sampler_partition,global placement,-320.7,-36460,,,,3966,25558,before 85b8b2d,no timing repair; cells counted after synthesis; cell area is the design area less the 3228 um2 of memories
002,2026-12-22,sampler_partition,global placement,-194.9,-552822,0.2,,,4149,25951,4b64e03 with uncommitted RTL,scan_en free without a setup exception; 5112 endpoints failed
003,2026-12-22,sampler_partition,global placement,1.7,0,-1.7,,,4052,25892,4b64e03,setup repair at placement; SLVT 26.3%; grid strap offset moved off the memory sides
004,2026-12-22,bohorok_tex,global placement,3.1,0,22.6,,,2736,16591,4b64e03,first top placement on the partition abstract; spine 40.28 um; die 215.2 x 351.5 um
