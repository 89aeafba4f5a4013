run,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,note
r01,tmb_bank,synth,,,,,,11515,SLOTS 64 trial; 71638 cells and 22995 registers (macro area excluded)
r02,tmb_bank,synth,,,,,,5682,SLOTS 32 trial; 33556 cells and 12339 registers
r03,tmb_bank,synth,,,,,,8318,SLOTS 48 trial; 49960 cells and 17155 registers
r04,tmb_top,synth,,,,,,10093,partitions as black boxes; 48607 cells and 26640 registers
r05,tmb_bank,place,-325.5,-1989.9,10.6,,,14125,SLOTS 64; 263.52 x 120.96 um; no setup repair after placement
r06,tmb_bank,place,-226.6,-1649.4,12.2,,,13833,SLOTS 64; 226.8 x 138.24 um; setup repair after placement
r07,tmb_bank,place,-234.1,,10.5,,,14032,chains start and end at the west edge; reg2out -113 to -11 ps
r08,tmb_bank,place,-294.5,,10.7,,,13659,new RTL (63938 cells); bank master fenced west at 60%
r09,tmb_bank,place,-142.1,-526.2,10.6,,,13404,same netlist; no master region
r10,tmb_bank,place,-260.4,-803.6,10.5,,,13416,master fenced where it settles at 60%
r11,tmb_bank,place,-213.8,-821.2,10.5,,,13451,60% density limit where it settles; no fence
r12,tmb_bank,place,-145.4,-535.4,10.6,,,13468,one free site beside every master cell; kept
r13,tmb_bank,place,-80.7,-159.2,9.4,,,9834,SLOTS 48 with SLVT in synthesis and repair; 11.8% SLVT; 226.8 x 138.24 um
r14,tmb_bank,place,-24.0,-0.17,10.5,,,9848,SLOTS 48 LVT only; 226.8 x 138.24 um; 50% start utilization
r15,tmb_bank,place,18.5,0.0,10.8,,,9992,SLOTS 48 LVT only; 205.2 x 123.12 um; 62.2% start utilization; loop +53.8 ps
r16,tmb_xlat,place,,,,,,0,port list only (core RTL missing); pins and abstract for the top trial
r17,tmb_top,place,34.9,0.0,12.0,,,13941,bank abstract of r15 and the port-only translation partition; chain limit raised to 2700 for this run
r18,tmb_xlat,place,-165.8,-163.8,11.2,,,7404,47.52 x 257.04 um; 61.3% start; 48330 placed cells; clk_pcie chain of 2522 (limit raised to 2600 for this run)
r19,tmb_top,place,-408.7,-1.3,11.9,,,13917,488.16 x 321.84 um; abstracts of r15 and r18; 65942 placed cells; chain limit raised to 2700
r20,tmb_bank,synth,,,,,,6729,SLOTS 40 on the RTL of r15; 38168 cells and 14620 registers
r21,tmb_bank,synth,,,,,,7422,SLOTS 44 on the RTL of r15; 42873 cells and 15856 registers
r22,tmb_xlat,place,-154.4,-59.2,11.0,,,7366,six clk_core and two clk_pcie chains from the package; 61.1% start; 47583 placed cells
r23,tmb_top,place,-328.8,-0.65,12.0,,,13869,twelve clk_core chains of 2219 or 2220; abstracts of r15 and r22; 64231 placed cells
r24,tmb_bank,place,3.5,0.0,10.6,,,9124,SLOTS 44; 205.2 x 123.12 um; 47491 placed cells; 15856 scan flops; loop +43.9 ps
r25,tmb_bank,place,-15.1,-0.09,10.6,,,9643,SLOTS 46; 205.2 x 123.12 um; 62.2% start; 50287 placed cells; 16544 scan flops; loop +29.1 ps
r26,tmb_xlat,place,-4.1,-0.004,11.4,,,7380,lk_ready from the registered lk_valid; reset bypass cells; clk_pcie +116.2 ps; 47933 placed cells
r27,tmb_top,place,35.7,0.0,12.0,,,13933,abstracts of r25 and r26; 64734 placed cells; 4 x 50287 + 47933 + 64734 = 313815 placed cells in all
