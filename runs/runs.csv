run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,cells,commit,note
001,2026-12-22,sampler_partition,global placement,-320.7,-36460,,,,3966,25558,before 85b8b2d,no timing repair; cells counted after synthesis; cell area is the design area less the 3228 um2 of memories
002,2026-12-22,sampler_partition,global placement,-194.9,-552822,0.2,,,4149,25951,4b64e03 with uncommitted RTL,scan_en free without a setup exception; 5112 endpoints failed
003,2026-12-22,sampler_partition,global placement,1.7,0,-1.7,,,4052,25892,4b64e03,setup repair at placement; SLVT 26.3%; grid strap offset moved off the memory sides
004,2026-12-22,bohorok_tex,global placement,3.1,0,22.6,,,2736,16591,4b64e03,first top placement on the partition abstract; spine 40.28 um; die 215.2 x 351.5 um
005,2026-12-22,sampler_partition,synthesis,,,,,,,25248,e90397e,REGROUP_DEPTH 15 chosen from synthesis at 14 15 16 (25059 25248 25539 cells) and the workload figure (0.9895 0.992 0.9929)
006,2026-12-22,sampler_partition,global placement,71.09,0,2.6,,,4112,25517,e90397e,timing-fixed RTL; no repair needed; SLVT 27.5%; die 86.78 x 171.45 um; 51% design utilization
007,2026-12-22,bohorok_tex,global placement,4.97,0,23.4,,,2750,16625,e90397e,on the abstract of run 006; die 216.0 x 353.16 um; SLVT 27.6%; worst path l2_fill_data input to the fill buffer
008,2026-12-22,sampler_partition,clock tree,32.0,0,5.0,,,4639,31079,1cbcb8d with uncommitted cts.tcl,on the database of run 006; insertion at SS 237.5 to 287.2 ps (mean 261.1) over 5668 flops and 6 SRAMs; 4384 hold buffers at 7.0% of cell area; hold +11.4 ps at SS and +5.0 ps at FF; SLVT 22.6%; placement parasitics
009,2026-12-23,sampler_partition,global route,4.9,0,-0.9,0,,,,uncommitted flow stages on run 008's tree,clock nets of bank 1's fill queue routed round bank 0; before repair setup -35.2 and FF hold -109.0; arrivals 245.8 to 410.7 ps; 823 hold buffers
010,2026-12-23,sampler_partition,global route,20.1,0,-60.6,0,,,,uncommitted,channel without rows; figures before repair; bank 1 clocked at 428.1 ps; hold repair on global-route parasitics too slow and stopped
011,2026-12-23,sampler_partition,global route,-31.8,-31.8,-7.4,0,,,,uncommitted,bank 1 clock buffer at the channel mouth; 444 hold buffers at global route; fill queue entries 2 and 3 of bank 1 at 380 to 404 ps
012,2026-12-23,sampler_partition,detailed route (failed),,,,,,,,uncommitted,DRT-0255 at the inner banks' pin edge; rows now stop 4.32 um short of macro sides
013,2026-12-23,bohorok_tex,clock tree (trial),-250.5,-913.8,8.1,,,,21343,uncommitted,trial view of run 011; partition pins 237.3 to 245.6 ps; spine registers at a mean of 606.1 ps; reset input delays fixed
014,2026-12-23,sampler_partition,detailed route (failed),,,,,,,,uncommitted,inner banks and page table moved off the M3 tracks; one clock net left in the third pass; rerun with another seed
015,2026-12-23,sampler_partition,detailed route (stopped),,,,,2142,,,uncommitted,SRAM pins 12 nm off the M4 tracks; origins now on a 2.16 um grid from the die origin
016,2026-12-23,bohorok_tex,global route (trial),-2.5,-4.0,-1.9,0,,,,uncommitted,spine widened from 40.28 to 56.75 um; before: -617.5 ps after 23 overflow passes and GRT-0228 in the incremental repair
017,2026-12-23,sampler_partition,GDS,30.8,0,1.5,0,0,4696,,uncommitted,extracted parasitics in the flow's own session; insertion 228.3 to 304.9 ps; ECO stage stopped at GRT-0116 on a false hold picture and is left out
018,2026-12-23,sampler_partition,sign-off,-15.2,-30.2,1.5,0,0,4644,32326,uncommitted,whole signoff run: every check passes but output_setup against the derived res_* budget (590 ps); IR 0.49%; power 35.8 mW
019,2026-12-23,bohorok_tex,GDS and sign-off,-3.6,-4.9,-1.7,0,0,3319,22299,uncommitted,flat: setup -9.5 hold -21.6 SS / -11.9 FF insertion 530.4 skew 115.5; IR 4.85% VDD; first GDS streamed without RVT and SLVT cell views
020,2026-12-23,bohorok_tex,hand-off views read back,-3.6,-4.6,-1.7,,,,,views of runs 017 and 019,top on partition Liberty matches sign-off; flat -9.5 at scan_out[7]; clk latency 468.9 SS 282.2 FF
021,2026-12-23,sampler_partition,port budgets (flat),,,,,,,,views of runs 017 and 019,budgets from the flat routed top plus 20 ps; three inputs tighten
022,2026-12-23,sampler_partition,GDS and sign-off,11.5,0,9.7,0,0,,,uncommitted,balanced tree 244.8 to 290.0 ps; sign-off fails clock slew at TT (128.4 ps on 15 pins) and record
023,2026-12-23,bohorok_tex,GDS (preview sign-off only),-52.1,-1380.7,2.3,0,0,,,uncommitted,tree-stage skew 49.4 ps; second fresh global route lost setup; preview equiv rtl lvs drc pass
024,2026-12-23,sampler_partition,ECO trial,6.6,0,1.5,,,,,on run 017,Vt swaps only; -8.9 to +6.6 ps
025,2026-12-23,bohorok_tex,global route trial,2.8,0,-1.6,0,,,,on run 019,repair then fresh route; GRT-0228 not reproduced on the 56.75 um spine
026,2026-12-23,sampler_partition,GDS and sign-off,1.3,0,3.2,0,0,4701.6,33585,04a7dc0,leaf buffers moved onto their flops; clock slew at TT 128.4 to 41.9 ps; SIGNOFF PASS with --record
027,2026-12-23,bohorok_tex,global route trials to final,2.4,0,8.5,0,0,,,on run 023,incremental repair at the top and 100 um wire split; outside the build
028,2026-12-23,both,make signoff,-12.7,-18.8,5.0,0,0,3357.5,22539,31873eb,partition SIGNOFF PASS; top SIGNOFF OPEN on setup; flat skew 56.1 ps; IR 1.48% summed; hold buffers 10.28% in the partition
029,2026-12-23,bohorok_tex,useful-skew trial,0.4,0,5.3,,,,,on run 028,two clock buffers to RVT in a session; not in the flow
030,2026-12-23,both,GDS and partition sign-off; top slack only,-1.2,-1.3,4.4,0,,4689.1,31565,f8becf8,delay cells for hold (partition hold cells 10.04%); ECO timer found stale after swaps; top useful-skew step tried by hand (+5.3 ps in the flow); read-back shift traced to clock gates
031,2026-12-23,both,make signoff,4.2,0,6.3,0,0,3345.4,21516,f72c2ff,SIGNOFF PASS at both levels from an empty build; partition 31003 cells 8.93% hold; flat skew 57.8 ps; IR 1.47% summed; check-targets PASS
032,2026-12-24,both,routing-stage repeats; trial of the new flow to final,8.4,0,4.7,0,,,,see record,top GRT/DRT repeats equal to run 031 under 8 variations; flow port timing equal to sign-off; partition trial SIGNOFF PASS; top timing group passes; EST-0104 at the top GRT vt swap
033,2026-12-24,both,make signoff,8.4,0,4.7,0,0,3344.2,21502,171362e,SIGNOFF PASS at both levels from an empty build beside run 034; --record and --release PASS; partition +9.6 ps 9.07% hold; flat +4.6 ps skew 57.2 ps; IR 1.47% summed; check-targets PASS
034,2026-12-24,both,make signoff,8.4,0,4.7,0,0,3344.2,21502,171362e,SIGNOFF PASS at both levels from an empty build beside run 033; every database and figure equal to run 033's
035,2026-12-24,both,power baseline on run 033's build (no flow run),,,,,,,,on run 033,scripts/power_table.py sums equal sign-off at both levels; partition 34.62 mW of which SRAMs 26.49 (clock pins 18.16 estimate; stated 7.40; leakage 0.77; other pins 0.16); top 150.48 mW; clock tree ahead of the gates 2.00 and 1.00 mW not in a unit
036,2026-12-24,both,partition to views; top tree stage,,,,,,,,2671801,SRAM clock gates; top tree stage stopped on a script fault; tree-stage trials of ICGx4 memory gates and of the fill-word gates (see the record)
037,2026-12-24,both,make signoff,5.6,0,4.8,0,0,3332.2,21431,2395d34 then ea9b70c,partition clocks failed (60.9 ps at TT) and scan-sim had no ICGx4 model; power 19.48 / 86.98 mW; flat +5.6 ps skew 74.7 ps
038,2026-12-24,both,make signoff,8.7,0,4.2,0,0,3332.6,21427,96d412b then 5fbada4,release 1.1; every check passed but record (old figures); --record and --release PASS at both levels; power 19.49 / 86.98 mW; flat +8.3 ps skew 81.1 ps; IR 1.06% summed
039,2026-12-24,sampler_partition,ECO trial route on run 038's partition (no flow run),,,,,0,,,2891e29 to 06a05b3,held-net route of a trial edit: 14 nets listed and 15 routed in two rounds with 0 violations (265 s 4.8 GB); sign-off routing and drc pass; a plain incremental detailed route stopped with DRT-1231
040,2026-12-24,both,ECO 1 on run 038's databases,8.8,0,4.2,0,0,3332.9,21430,2891e29 to bab44f7,partition SIGNOFF PASS; top failed goals on nets rerouted (7 against a bound of 4 that left out the new nets; bound now 7); every own check passes; power 19.49 / 86.98 mW; flat +8.3 ps skew 81.1 ps
041,2026-12-24,both,make signoff (release 1.2 attempt),8.8,0,4.2,0,0,3332.9,21430,bab44f7 then 4073f02 for the ECO part,release 1.1 part PASS at both levels with every own check and databases equal to run 038; stopped at the ECO's GDS stream (missing log folder); the ECO part again after the fix: both ECO configurations PASS and every own check
042,2026-12-25,both,make signoff at 10 threads (stopped),-3.2,-3.2,3.6,0,0,,,4073f02,partition PASS and equal to run 038; top differs from runs 038 and 041 from its global route on (grt -12.3 ps against -5.7 ps) and fails slack at SS by 3.2 ps; ECO stage read +0.5 ps where the final stage reads -3.2 ps
043,2026-12-25,both,make views (release 1.1's RTL rebuilt),8.7,0,4.2,0,0,,,5463373,flow figures equal run 038; partition clock latency budget measured as specified: 242.1 to 300.3 ps spread 58.2 ps (FAIL by 0.3 ps); port budgets PASS closest 409.5 of 430 ps; view read-back PASS; every new check fails once on its bad input
044,2026-12-25,both,make signoff (stopped at the top's detailed route),-76.6,-534.5,11.3,,,,,0995be7,repaired RTL; partition final +10.4 ps setup / +18.7 SS / +4.4 FF hold and clock budget PASS 250.2 to 299.4 ps; top grt -76.6 ps on need_send to l2_req_data through the miss arbiter's grant; a 6-thread development run of dff12b7 stopped at the partition's detailed route
045,2026-12-25,both,make signoff from an empty build,10.0,0,4.5,0,0,3397.4,21625,670d3ce,SIGNOFF PASS at both levels (record against release 1.1 passes); scan-sim fourstate flat timing port budgets view read-back check-targets PASS; clock budget FAIL 250.1 to 301.0 ps (pending); flat insertion 513.3 ps skew 62.9 ps; power 19.48 / 87.21 mW; --record and then --release pass at both levels on this build
046,2026-12-25,both,make signoff from an empty build,3.9,0,3.8,0,0,3395,21608,9f4ab94 (tree 6b30dca),review R23 and R24 fixed; SIGNOFF PASS at both levels (record against run 045 passes); scan-sim fourstate flat timing port budgets clock budget (245.8 to 295.4 ps) view read-back check-targets PASS; flat insertion 522.5 ps skew 78.9 ps; power 19.49 / 87.18 mW; three partition tree stages tried first and stopped at the global route
047,2026-12-25,bohorok_tex,RTL simulation (make workload-draws),,,,,,,,9f4ab94,test=workload at seeds 0 to 31 and REGROUP_DEPTH 14 15 16: lowest / median / highest 0.9879 / 0.9897 / 0.9910 (23 of 32 below 0.99) at 14; 0.9891 / 0.9907 / 0.9925 (8 below) at 15; 0.9896 / 0.9914 / 0.9930 (2 below) at 16; seed 0 at 15 gives 0.9914 as run 046; with the second region moved off the shared line column (scratch bench) 0.9928 to 0.9959 at 15
