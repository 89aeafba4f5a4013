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
r30,tmb_bank,cts,-63.0,-0.56,-5.4,,,10427,40 ps skew bound; BUFx24 root and BUFx12 tree; memory clocks on register leaves; hold margin 10; hold repair stopped at the stock buffer limit (10853)
r31,tmb_bank,cts,-63.0,-0.56,-5.4,,,10415,hold margin 6; latency for inputs 80 ps changed nothing at a 40 ps bound
r32,tmb_bank,grt,-70.5,-0.32,6.0,0,,10750,global route of r31; 14696 hold buffers; stopped before detailed route
r33,tmb_bank,cts,-63.0,-0.56,-5.4,,,10415,skew bound 60 ps with latency for inputs: tree builder found nothing to gain
r34,tmb_bank,cts,-49.3,-0.31,-28.6,,,10687,390 clock gate copies and credit counter clock two buffers late; lookup clock gate still -49 ps; hold stopped at the buffer limit
r35,tmb_bank,cts,-55.9,-0.11,4.9,,,10739,no gate copies; credit counter two buffers late; hold buffers up to 30% (13749); loop +50.1
r36,tmb_bank,grt,-59.6,-0.24,5.1,0,,10977,global route of r35
r37,tmb_bank,grt,-62.4,-0.20,0.9,0,,10983,constraints read again on placement estimates before global route; 15101 hold buffers
r38,tmb_bank,grt,-67.6,-0.81,3.9,0,,10964,credit counter three buffers late: hold buffer on out_credit; reverted
r39,tmb_bank,route,-47.6,-0.13,-2.0,0,0,10983,r37 routed (floor set to -70 ps); 530196 um; extracted at both corners; loop +45.1
r40,tmb_xlat,cts,-35.9,-1.61,0.9,,,7598,placement of r22; settings of r37 without memories or late registers; 1501 hold buffers
r41,tmb_xlat,grt,-31.6,-3.60,-0.6,0,,7657,lk_valid to u_core registers; 2110 hold buffers
r42,tmb_xlat,route,-31.6,-2.83,0.4,0,0,7657,327017 um; extracted at both corners
r43,tmb_bank,cts,-109.2,-0.91,1.2,,,11131,SLOTS 46 (placement of r25); memories on the leaf with the nearest driver arrive up to 145 ps after the registers
r44,tmb_bank,cts,-110.4,-0.92,0.9,,,11163,memories on the leaf with the nearest register; payload memory 0 is 96 um from any ungated leaf
r45,tmb_bank,cts,-137.6,-4.77,-61.0,,,,memories on the tree net that times best: a trunk net moved a branch; hold repair stopped at the buffer limit (-61 ps); discarded
r46,tmb_bank,cts,-110.3,-0.71,1.7,,,11096,memories on the leaf that times best among the ten nearest; 14170 hold buffers; loop +27.9
r47,tmb_bank,grt,-117.4,-1.49,0.0,0,,11289,global route of r46; 15473 hold buffers; stopped before detailed route
r48,tmb_bank,route,-94.0,-1.27,-0.6,0,0,11289,r47 routed (floor set to -120 ps); 550014 um; memories 4 to 29 ps after the register mean; loop +19.2
r49,tmb_xlat,cts,-23.7,-3.85,2.1,,,7667,placement of r26; 1389 hold buffers
r50,tmb_xlat,grt,-33.8,-4.92,0.8,0,,7777,lk_valid to u_core registers; 2452 hold buffers
r51,tmb_xlat,route,-25.5,-3.00,3.1,0,0,7777,325763 um; extracted at both corners
r52,tmb_bank,place,-15.1,-0.09,10.6,,,9643,clean CI run of commit 2a47f8f; 61.3% start; 50287 placed cells; loop +29.1 ps
r53,tmb_xlat,place,14.1,0.0,11.7,,,7452,clean CI run; 49.68 um wide; 59.3% start; clk_pcie +139.1 ps; 48578 placed cells
r54,tmb_top,place,17.8,0.0,11.9,,,13963,clean CI run; 490.32 x 321.84 um; 65141 placed cells; 4 x 50287 + 48578 + 65141 = 314867 placed cells in all
r55,tmb_bank,cts,,,,,,,lookup output gate replaced by a data enable; old stitch; hold repair stopped at the buffer limit (16808 buffers); discarded
r56,tmb_bank,grt,-43.5,-4.98,0.6,0,,10638,chains follow one clock net at a time within a band; 8075 hold buffers (15473 in r47); lk_ready to the data enable misses; loop -16.4
r57,tmb_xlat,route,-12.6,-0.05,-0.7,0,0,7812,key registers load on lk_ready; 2898 hold buffers; lk_valid to round_last misses
r58,tmb_bank,route,-32.8,-2.71,7.4,0,0,,two lookup register sets behind a multiplexer; out_credit as the last select; set select to lk_ outputs misses
r59,tmb_xlat,route,20.2,0.0,4.4,0,0,,round-robin pointer follows in_taken; 25 ps minimum input delay; 1073 hold buffers
r60,tmb_bank,route,-20.0,-0.91,7.7,0,0,,set select and valid flags clocked a tree buffer early; out_hdr outputs and lk_ready to the valid flags miss; 7189 hold buffers
r61,tmb_bank,grt,-47.1,,7.2,0,,,six copies of the set select without the early clock; out_credit (5 levels again after synthesis) and lk_ outputs miss; stopped before detailed route
r62,tmb_bank,grt,-89.7,-28.4,7.9,0,,,port split 30/40/30; lk_ outputs from set registers 100 um from their pins; tree stage was -7.7; stopped
r63,tmb_xlat,route,57.3,0.0,4.8,0,0,,port split 30/40/30; 1004 hold buffers
r64,tmb_bank,route,-4.8,-0.05,7.3,0,0,10560,exclusive region for the lookup register sets at the lk_ pins; 5638 hold buffers; loop +41.5; 597894 um
r65,tmb_bank,eco,-2.5,0.0,7.3,,0,10612,ECO by repair_timing on placement estimates and the changed nets routed again; 5853 cells changed; discarded
r66,tmb_bank,eco,2.2,0.0,7.3,,0,10561,ECO by the router's routed-timing repair on extracted wires; one round kept
r67,tmb_xlat,eco,51.4,0.0,10.8,,0,,ECO on r63
r68,tmb_top,grt,,,,400000,,,channels open; 12397 top cells in the channels; 112839 gcell edges short; failed
r69,tmb_top,grt,,,,171606,,,soft blockage above the strip; 4611 repair and hold buffers still in the channels; 42872 edges short; failed
r70,tmb_top,grt,,,,845807,,,no rows above the strip; the strip overflowed (8493 nets across 5375 tracks under bank1); failed
r71,tmb_top,grt,,,,189697,,,soft blockage and rows only between the rows; 5056 edges short in the strip and the east margin (ATS nets); failed
r72,tmb_top,grt,,,,722172,,,ATS and scan pins beside the strip; a tenth of reserve; first route 1 edge short; repair after global routing added 54550 buffers; failed
r73,tmb_top,grt,-1031.3,-16.5,-58.6,0,,14730,no repair after global routing; 0 edges short; unrepaired long wires; stopped by the floor
r74,tmb_top,route,-63.8,-0.15,-9.0,0,46,14909,r73 routed with the floor lifted (partition views of r66/r67); 1879719 um; ECO round 2 kept +5.7 ps setup and +1.5 ps hold; discarded for new partition views
r75,tmb_bank,eco,5.6,0.0,6.7,,0,10766,scan inputs buffered; memory straps at 1.08 um; scan inputs timed in the functional constraints; slew margin 10%; loop +33.3; 6173 hold buffers; 60603 cells; 618003 um
r76,tmb_xlat,eco,30.7,0.0,8.6,,0,7757,ATS pins on the south edge; shift crossing bound; scan inputs buffered and timed; 1960 hold buffers; 51262 cells
r77,tmb_top,grt,,,,,,14914,views of r75 and r76; scan inputs timed; a tenth of reserve; 347 gcell edges short under bank1's stream pins; failed
r78,tmb_top,route,,,,,249288,,a twentieth of reserve and global routing allowed to end congested (735 edges short); detailed routing diverged from 192860 to 249288 violations; stopped
r79,tmb_top,route,8.2,,-5.2,0,0,,strip of 64.8 um; a tenth of reserve; global route ended with no edge short; detailed route 0 violations; before the ECO
r80,tmb_top,eco,-2.0,-0.003,7.7,0,0,15249,ECO on r79 with the partitions of r75 and r76 (views rebuilt); 4 rounds kept; 80731 cells; 9356 hold buffers; 1765243 um; GDS and views written
r81,tmb_bank,eco,7.8,0.0,9.2,,0,10618,second set of core M5 straps at a 4.32 um pitch; buffered scan input nets without bus brackets; loop +35.7; 6925 hold buffers; 59747 cells; 599936 um
r82,tmb_xlat,eco,30.7,0.0,6.1,,0,7711,buffered scan input nets without bus brackets; 1371 hold buffers; 50684 cells; 348745 um
r83,tmb_top,route,,,,0,14173,,partition clock pins on a trunk of their own; scan input buffers at their ports; M7 at a tenth of reserve; global route -91.2 ps setup and -60.2 ps hold; 28 net pairs shorted on M7 tracks over the lower banks through six detailed-routing iterations; stopped
r84,tmb_top,eco,2.1,0.0,7.1,0,0,16229,as r83 with M7 at 30% of reserve; detailed route 0 violations (route -42.9 ps setup and -40.9 ps hold); ECO 3 rounds; 18864 hold buffers; 90915 cells; 1842057 um; scan output buffer of the clk_pcie chain 125.9 fF and 515 ps; GDS and views written
r85,tmb_top,route,,,,0,2053,,r84 with four repeaters on the clk_pcie chain's scan output wire; 7 net pairs shorted on M7 tracks over the lower banks through iterations 5 to 8; stopped; not committed
r86,tmb_top,route,,,,0,9761,,r84 with the chain inputs at 5 ps in the functional constraints (commit 909e0a3): placement +107.9 ps (r84 +32.6); the tree step added 20145 hold buffers (r84 13673) and 1796 tree cells (1557); global route 87686 cells -116.9 ps setup -97.1 ps hold; detailed route 27899 10024 9840 9788 9761 violations in iterations 0 to 4 (9582 of them M7 shorts over the lower banks); stopped; constraints reverted
r87,tmb_top,eco,-4.0,-0.004,7.8,0,0,16229,committed placement (the same as r84: placement +32.6 ps) with the M7 pair hook (commit f12e189); first detailed pass closed alone (23869 15362 12569 5766 3015 221 108 ... 0) so the hook found no pair; route -41.5 ps setup -41.0 ps hold; ECO 3 rounds; 18882 hold buffers; 90929 cells; 1841002 um; GDS not written
r88,tmb_top,route,,,,0,10431,15488,r87 with the chain inputs at 100 ps in the functional constraints (commit 13befcf): placement +9.5 ps; the tree step added 15261 hold buffers and 1798 tree cells (r87 13673 and 1557); global route -136.7 ps setup -107.5 ps hold; first detailed pass 28219 10567 10463 10437 10431 in iterations 0 to 4 with 42 net pairs on M7 tracks over the lower banks (10340 M7 shorts at iteration 1); stopped in iteration 5 for lack of time before its hook ran; the router and hook alone on its global route (first pass 2 iterations) unrouted 60 nets of 60 pairs and closed at 0 (scratch)
r100,tmb_xlat,eco,31.4,0.0,9.8,,0,7738,input port buffers put back after global placement and kept through setup repair (commits 59a6f8e and 9cd91a7); 447 input buffers kept; electrical check passes (14 of 14); 1875 hold buffers; 51197 cells
r100,tmb_bank,eco,10.8,0.0,6.1,,0,10693,as r81 with rst_core_n buffered again and 782 input buffers kept; loop +34.8; electrical check passes (13 of 13); 5698 hold buffers; 59831 cells
r101,tmb_top,cts,,,,,,,r84's top on r100's partitions; the tree step's hold repair stopped at its cap (21176 buffers; worst -124.7 ps on the egress buffers fed by the banks' out_ pins); also with the cap at 45% and with the clock trunk of repeaters; failed
r102,tmb_top,route,,,,0,22077,,r101 with the partitions' views written with their wires (commit 4ff5d6d): the tree step found 5157 hold endpoints and added 8852 hold buffers (setup -45.8 ps at SS); detailed route 73421 59312 22077 violations (18577 M7 shorts) in iterations 0 to 2; stopped
r103,tmb_bank,functional-eco,-290.6,-75.555,9.2,,383,10646,"ECO revision (whole-request credits) on r81: 450 gates added and 174 removed; none moved; loop -220.0 ps slow (r81 +35.7); 383 router violations after two calls; views not written (extraction refuses the shorts); equivalence with the patched RTL refuted by the checker (ECO revision record, r87)"
r90,tmb_top,cts,8.5,0.0,6.0,,,15446,partition branches repeated every 40 um with sized pin buffers (partitions rebuilt byte for byte as r81 and r82); 12 root delay buffers; clock levels 17.9 ps slow and 8.8 ps fast at the tree stage (r84 tree 34.8 and 23.4); 14476 hold buffers (r84 13673); 81477 cells
r91,tmb_top,route,-78.8,-4.797,-88.6,0,17378,15446,r90 routed; global route 0 edges short (unrepaired long wires); detailed route 35986 17875 17378 violations in iterations 0 to 2 (16916 M7 shorts between 146 signal net pairs over the lower banks; no trunk net); stopped
r92,tmb_top,cts,6.7,0.0,6.0,,,15430,r90 with repeaters every 50 um; branches by 8 4 5 1 3 delay buffers with 12 at the root; clock levels 15.6 ps slow and 7.6 ps fast at the tree stage; 14375 hold buffers; not routed
r104,tmb_bank,eco,10.8,0.0,6.1,,0,10693,clean make ci of commit b906adb: as r100 (the scan enable tree left alone by setup repair changes nothing in the bank); 59831 cells; 5698 hold buffers
r104,tmb_xlat,eco,42.1,0.0,6.8,,0,7670,clean make ci of commit b906adb: r100 with the scan enable tree left alone by setup repair (r100 had 65 loads on one of its nets); 50365 cells; 1058 hold buffers
r104,tmb_top,eco,-150.7,-1.016,6.1,0,0,15708,"clean make ci of commit b906adb: models with wires; chain inputs at 100 ps; chain ports of the east chains on the east edge; paired M8/M9 mesh; tree step 9748 hold buffers and 1788 tree cells (83419 cells); detailed route 66980 46150 21232 20134 19923 then 865 at the end of the first pass; the pair repair took 80 nets off their tracks and closed at 0; route -152.7 ps setup and -20.3 ps hold at SS; the ECO ended at -150.7 ps setup and +6.4/+6.1 ps hold (slow/fast) with 0 router violations, 85047 cells and 10189 hold buffers; the whole make ci passed in 98 minutes"
r105,tmb_bank,eco,-3.1,-0.003,6.3,,0,10766,bank master with the age matrix masked by its own waiting flops (commit a3155c4); 61137 cells; 5865 hold buffers; loop +26.3 ps slow; one output (out_hdr[49]) at -3.1 ps in the stage's report where the ECO's own extraction read +2.8 ps
r105,tmb_xlat,eco,42.1,0.0,6.8,,0,7670,as r104 (the translation partition's inputs are unchanged by r105)
r105,tmb_top,cts,-96.6,-2.794,6.1,,,,repair buffers moved into the band of rows nearest their driver and loads (commit 7443399); placement -15.6 ps with ideal clocks (r104 -463.5); global route -194.1 ps unrepaired (r104 -280.3); detailed routing stopped in its first pass at iteration 3 with about 25800 violations once r108 held the next fixes
r106,tmb_bank,functional-eco,0.4,0.0,6.4,,0,10783,ECO revision (whole-request credits) on r105's frozen bank (r105: -3.1 ps setup and loop +26.3 ps slow): 143 gates added (one a repair buffer) and 1 rewired; 46 replaced; 4 beat-count flops upsized and 2 of them moved; loop +5.2 ps slow; routed clean; equivalent to the patched RTL in 58 s; GDS and views (ECO revision record; commit 2466e55)
r107,tmb_bank,eco,9.5,0.0,8.3,,0,10751,"r105 with in_ready at 20% inside the bank, port buffer nets named apart from their buffers and an ECO setup margin of 10 ps (commit b0f15ab); 60383 cells; 6033 hold buffers; loop +26.9 ps slow; whole sign-off S9 on this layout"
r107,tmb_xlat,eco,42.1,0.0,6.8,,0,7670,as r105 with port buffer nets renamed; 50365 cells; 1058 hold buffers
r107,tmb_top,place,-1315.5,-82.524,12.1,,,14591,the router's repair settings for cheap area and ends within reach: repair closed every end on its estimate but the scan drivers' sizing then moved 420406 um of cells in legalization (HPWL +9%); global route overflowed (8797 gcell edges short); settings reverted
r108,tmb_top,eco,-40.6,-0.173,5.8,0,0,15495,"top on r107's partitions with repair buffers in the nearest band of rows, bank2's and bank3's chain ports by their scan pins and in_ready at 20% in the bank (files of commit b0f15ab); placement -244.3 ps (ideal clocks); tree stage -332.8 ps with 4663 hold buffers and 77799 cells; global route -198.2 ps unrepaired; first detailed route stopped at the 90-minute limit; second call held at about 16600 violations (72 M7 pairs) through ten iterations and closed after one round of the pair repair (67 pairs); routed -82.5 ps setup and -7.0 ps hold at SS; the ECO ended at -40.6 ps setup and +6.3/+5.8 ps hold (slow/fast) with 0 router violations, 81642 cells and 4985 hold buffers after about 50 rounds"
r109,tmb_top,eco,-140.0,-4.284,2.0,0,0,15825,"top on r107's partitions with repair buffers banded by repeater tree after each placement repair and the channel rows ended at the translation partition (files of commit 0cbd463); placement -84.4 ps; tree stage -249.2 ps with 7500 hold buffers after the default legalizer moved 900043 um of cells; global route -178.5 ps unrepaired; detailed route clean in 11 minutes at -73.6 ps; the ECO repaired the scan enable tree alone (955 nets) and its first round traded setup for limits (8304 to 673 pins), ending after 3 rounds at -140.0 ps with 85583 cells; the sign-off command's electrical check passes on it"
r110,tmb_bank,functional-eco,2.5,0.0,8.4,,0,10768,ECO revision (whole-request credits) on r107's frozen bank (r107: +9.5 ps setup and loop +26.9 ps slow): 145 gates added and 46 replaced; 3 beat-count flops upsized (148 of 150 as counted); credit gates placed again from a trial build; loop +18.7 ps slow and +26.5 ps on the sign-off run's parasitics; routed clean; equivalent to the patched RTL in 51 s; scan shift passes; GDS and views; sign-off slack +6.6 ps setup and +8.5 ps hold (ECO revision record)
r111,tmb_top,eco,-6.1,-0.006,4.3,0,0,15375,top on r107's partitions with the wires from the partitions repeated along the bands of rows (1653 trees; 8936 buffers out and 4546 in) and near-site legalizing (files of commit a350253); placement +19.1 ps; tree stage -87.2 ps with 7804 hold buffers; global route -994.5 ps unrepaired (one strip net led round); detailed route clean in 16 minutes at -146.5 ps and -13.0/-7.6 ps hold; the ECO repaired the scan enable tree alone (942 nets) and ended after 51 rounds at -6.1 ps on the ingress clock gate enable with +4.3/+6.1 ps hold and 82354 cells
r112,tmb_xlat,eco,46.2,0.0,6.5,,0,7671,translation partition with the tag timer stopped while a completion of the tag waits in the clk_pcie input stage and the core's tags held two phases at a clk_pcie reset (RTL of commit 4741bc8; flow unchanged from r107); placement +84.1 ps; 50613 cells; 1122 hold buffers; routed clean; the sign-off command's timing and layout checks pass (+46.7 ps setup and +7.4 ps hold); the floorplan check fails it on a scan enable net of 65 loads
r113,tmb_top,eco,10.8,0.0,6.1,0,0,15321,"top on the rebuilt r107 bank and r112's translation partition with r111's flow unchanged; placement +67.0 ps; tree stage +31.1 ps with 5746 hold buffers and 73054 cells; global route -263.4 ps unrepaired; detailed route clean in 14 minutes at -103.7 ps and -17.9/-4.9 ps hold; the ECO repaired the scan enable tree alone (942 nets) and ended after 43 rounds (52 minutes) at +10.8 ps with +6.5/+6.1 ps hold and 81088 cells; the flow's report lists 9 pins over the slew limit (worst 489.8 ps on a buffer entry's scan input); the last fixes then repaired the 25 nets over 290 ps and buffered the pcie reset synchronizer's input, ending at +9.7 ps with +6.0/+5.8 ps hold and no pin over the limit; the sign-off command's slack (+6.1/+4.9 ps) and electrical checks pass on it and its ir check fails (3.13% VDD and 3.40% VSS with the partitions' power), partial runs"
r114,tmb_xlat,eco,43.0,0.0,10.8,,0,7715,"as r112 with a scan enable net over 64 loads split at placement (r112 had one leaf of 64 flops and a tree buffer); placement +76.8 ps; 50979 cells; 1563 hold buffers; routed clean; floorplan and scan check passes; the split buffer and its net had one name, which the sign-off command's netlist reader refused (S16 failed on it)"
r115,tmb_top,route,,,,,,,"top on r114's translation partition with the last fixes in the flow, in the top's used build folder; placement +87.6 ps; tree stage +18.1 ps; global route -110.8 ps unrepaired; stopped in detailed routing once S16 showed that r114's netlist could not be read"
r116,tmb_xlat,eco,43.0,0.0,10.8,,0,7715,as r114 with the split net named apart from its buffer; the same layout figures; floorplan and scan check passes
r117,tmb_top,route,,,,,,,"top on r116's translation partition in the top's used build folder; placement +87.6 ps and tree stage +18.1 ps as r115; global route -110.8 ps unrepaired; the first detailed-routing pass held about 10,700 violations (10,055 M7 shorts) after 28 minutes; stopped"
r118,tmb_top,eco,9.7,0.0,5.8,0,0,15325,"top on r112's rebuilt translation partition: in the used build folder placement gave +87.6 ps as r115 (stopped in routing); from an emptied folder +67.0 ps as r113, so files left in the folder had changed the placement; built on from the empty folder with the committed files it matched r113 at every stage: tree stage +31.1 ps, global route -263.4 ps, the routed ECO round for round (+10.8 ps), the same 25 nets over 290 ps, and after the last fixes +9.7 ps with +6.0/+5.8 ps hold, 81125 cells and 0 router violations"
r119,tmb_xlat,eco,43.0,0.0,10.8,,0,7715,"r116's split of scan enable nets over 64 loads again (commit f30ee83), built from an empty folder: one net split, the same figures as r116 (+43.0 ps setup, +26.5/+10.8 ps hold, 50979 cells); floorplan and scan check passes; not adopted, since tops on it stalled in routing (r120, r121)"
r120,tmb_top,route,,,,,,,"top on r119 with the grid of commit c1b45d0 (M7 pairs astride the banks' middle lines, 2.0 um M8/M9 pairs every 6.25 um); placement +66.3 ps; tree stage +17.9 ps; global route -218.4 ps unrepaired; detailed routing held 13068 violations after the sixth iteration, 12767 of them M7 shorts of about 52 net pairs over the lower banks; stopped after 45 minutes"
r121,tmb_top,route,,,,,,,"top on r119 with r113's grid, from an empty build folder: placement +87.6 ps and tree stage +18.1 ps as r115 and r117; global route -110.8 ps unrepaired; 11471 violations after the third detailed-routing iteration, 10082 of them M7 shorts; stopped"
r122,tmb_top,grt,-146.0,,,,,,"top on r119 with the new M8/M9 mesh and r113's M7 straps: placement +77.2 ps; tree stage +51.2 ps; global route -146.0 ps unrepaired; stopped at detailed routing once r121 had shown the same stall on r113's grid"
r123,tmb_top,eco,0.3,0.0,4.2,0,0,15329,"top on the rebuilt r107 bank and r112's translation partition with the grid of commit c1b45d0 (run I7) and r113's flow otherwise, from an empty build folder; placement +59.9 ps; tree stage +18.1 ps with 6040 hold buffers; global route -191.3 ps unrepaired; detailed route clean in 21 minutes at -94.5 ps; the routed ECO held at about -48 ps on the egress main clock gate enable until rounds 56 and 57 closed it (+10.9 ps, 57 rounds); the last fixes repaired 63 nets (52 over 290 ps); flow +0.3 ps setup, +6.4/+4.2 ps hold, 81167 cells, 0 router violations"
r124,tmb_xlat,eco,36.9,0.0,7.7,,0,,"translation partition with the first version of the tag record judged at transfer and the tick counted only while ats_rx_ready is high (commit b8ad838): placement +55.3 ps; tree stage +43.1 ps; route +36.4 ps; the floorplan and scan check passed (the 65-load net of r112 gone); the sign-off command's crossings check failed it on two chains ending on u_tag_mask_sync first stages, since the stitch never paired bus-wide synchronizer stages whose brackets the database escapes; superseded"
r125,tmb_top,route,,,,,,,"top on r124: placement +34.6 ps; tree stage -73.7 ps (ingress clock gate enables); global route -126.6 ps; stopped in detailed routing once r124's chains were found to end on synchronizer stages"
r126,tmb_xlat,eco,32.6,0.0,6.9,,0,,"r124 with the stitch pairing escaped synchronizer names (commit 8af29ee): every synchronizer's first stage directly ahead of its second; floorplan and scan check passed; the sign-off command's layout checks passed (partial run); superseded by the RTL's corrections"
r127,tmb_top,eco,,,,,,,"top on r126: placement +36.2 ps; tree stage -57.3 ps; global route -156.2 ps; detailed route clean at -72.7 ps; the routed ECO at +1.6 ps after 19 rounds, 4209 pins at or over limits; stopped when the testbench showed two gaps of the RTL's first version"
r128,tmb_xlat,eco,18.3,0.0,8.2,,0,7746.0,"translation partition with the completion taken right after its request's send used and the tick chain moving only in open cycles (commit 562186e): in2reg from ats_rx_data into the judged outcome +21.1 ps, the worst clk_pcie paths; partial sign-off passed every layout check; superseded, since the top could not meet that path"
r129,tmb_top,eco,,,,,,,"top on r128: placement -2.4 ps; tree stage -129.9 ps; global route -156.5 ps; detailed route clean in 15.5 minutes at -103.5 ps; the routed ECO held at -6.2 ps on u_xlat/ats_rx_data[5] for ten rounds (76 ps of top wire and buffers from the east pin against the 50 ps that the partition's budget leaves); stopped"
r130,tmb_xlat,eco,53.0,0.0,7.8,,0,7783.1,"translation partition with the completion judged in the cycle after its transfer from the states of the transfer's cycle (commit 481024e), the RTL of S21: the ats_rx_ pins reach only the input stage's registers again; worst paths are scan inputs (+53.0 ps); 1533 hold buffers, 51461 cells; the floorplan and scan check lists one scan enable net of 65 loads again (r126 and r128 had none); S21 SIGNOFF PASS (+52.5 ps setup, +4.1 ps hold, 15.4 mW)"
r131,tmb_top,eco,6.6,0.0,5.6,0,0,15226.9,"top on r130 with the second pass of the last fixes; placement +32.6 ps; tree stage -51.9 ps with 5611 hold buffers; global route -131.5 ps unrepaired; the first detailed-routing pass stalled on M7 pairs (7,892 violations after its ninth iteration, 683 after its tenth) and the pair hook cleared 31 pairs (clean, 66 minutes); detailed route -60.4 ps; the routed ECO held at about -21 ps on the egress main clock gate enable until round 52 (+5.2 ps); the last fixes repaired 34 nets, the second listing found 7 more (two over 320 ps) and the second pass repaired them; flow +6.6 ps setup, +7.3/+5.6 ps hold, 80308 cells, 0 router violations"
r132,tmb_top,eco,5.1,0.0,5.7,0,0,15226.3,"r131's routed ECO output with the enable gate of the ingress clock gates moved in the last fixes (OA331x2 beside its load in the south strip, the three repeaters of its climb over bank 1 removed, a BUFx12f at bank 2's in_ready, bank 3's ready repeater grown to BUFx12f): the west gate's enable +8.7 -> +109.3 ps in the flow's extraction; the last fixes repaired 34 nets, the second listing found 3 (one over 320 ps) and the second pass repaired them; worst path egr_ready into the egress main clock gate (+5.1 ps); flow +5.1 ps setup, +6.3/+5.7 ps hold, 80301 cells, 0 router violations; a trial that let the slew repair buffer the two ready wires read -10.3 ps on bank 2's ready path"
r133,tmb_xlat,eco,31.9,0.0,7.8,,0,7775.3,"translation partition with the tick cleared when a different scale is taken and the request sent for an entry made stale by an invalidation decided in its allocation cycle (commit 01222cd): placement +79.3 ps; tree stage +44.6 ps; detailed route +31.7 ps; worst paths are scan inputs into u_core.core_mask (+31.9 ps); 1096 hold buffers, 51007 cells; the floorplan and scan check passes (scan enable at most 64 loads a net)"
r134,tmb_top,eco,5.9,0.0,5.9,0,0,15127.3,"top on r133 with r132's flow, the enable gate's move left out of the last fixes (placement put that gate beside its load); placement +44.2 ps; tree stage -36.0 ps with 4926 hold buffers; global route -105.1 ps unrepaired; detailed route clean in 20 minutes at -51.7 ps; the routed ECO held at -30.6 to -20.6 ps on the egress main clock gate enable until round 54 (+10.5 ps); the last fixes repaired 30 nets and then 6; flow +5.9 ps setup, +6.3/+5.9 ps hold, 79615 cells, 0 router violations"
