run,source,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2,note
01-clock-tree,e78d29c with uncommitted changes,clock tree,31.9,0,10.0,,,,SLVT leaves; insertion 323 ps and skew 38 ps at SS before routing
02-first-layout,0798e42 with uncommitted changes,final,30.5,0,5.3,0,0,8745.6,flow figures; SS setup and FF hold
03-signoff-first,layout of 02,sign-off,7.0,0,-16.0,0,0,8745.6,SIGNOFF FAIL; trunk nets named like their buffers lost parasitics
04-second-layout,0798e42 with uncommitted changes,final,43.0,0,6.2,0,0,8787.0,sign-off slack only: setup 50.9 ps and hold 9.2 ps
05-signoff-second,layout of 04,sign-off,50.9,0,9.2,0,0,8787.0,SIGNOFF FAIL; IR 32.9 %; crossings; RTL newer than layout
06-third-layout,635f754 with uncommitted changes,final,73.8,0,10.0,0,0,8254.7,flow figures; insertion 302 ps and skew 30 ps at SS
07-signoff-third,layout of 06,sign-off,80.6,0,8.4,0,0,8254.7,SIGNOFF FAIL on structure (unread swp_in_cmd bits) and record; IR 1.55 %
08-fourth-layout,058d4f7 with uncommitted changes,final,38.7,0,7.4,0,0,8266.1,flow figures; own checks pass but IR sources; IR 1.85 % at the feed segments
09-signoff-fourth,layout of 08,sign-off,46.6,0,7.7,0,0,8266.1,SIGNOFF OPEN; open: structure (unread swp_in_cmd bits) and record
10-signoff-record,51c586a (RTL aae46dc),sign-off,46.6,0,7.7,0,0,8266.1,SIGNOFF FAIL on record alone (pending row cleared by the recording); structure passes
11-signoff-pass,1a51f21 (RTL aae46dc),sign-off,46.6,0,7.7,0,0,8266.1,SIGNOFF PASS; own checks of run 10 on the same layout pass
13-lists-region,62bfbe5,final,44.6,0,13.4,1,0,8322.9,flow figures of the fenced lists; baseline 38.7 ps setup and 7.5 ps hold
15-signoff-record,1d9ec47,sign-off,33.4,0,7.4,0,0,8226.6,SIGNOFF PASS with lock and goals; figures recorded; own checks pass
16-signoff-clean,6b0bf60 (clean checkout),sign-off,33.4,0,7.4,0,0,8226.6,make signoff: SIGNOFF PASS with lock goals record and rebuilt; own checks and unit benches pass
17-release,6b0bf60 (clean checkout),sign-off,33.4,0,7.4,0,0,8226.6,--release: SIGNOFF PASS with lock goals record and rebuilt; release commit e98c774
19-eco-echo-check,c337095,sign-off (hre_eco),12.2,0,12.2,0,0,8431.3,ECO on the 1.0 database: SIGNOFF PASS with --record; 1922 cells added 0 moved; frozen equiv and rtl pass; ECO goals derived from it
20-signoff-clean-1-1,c337095 (clean checkout),sign-off (hre),33.4,0,7.4,0,0,8226.6,make signoff: SIGNOFF PASS (30 passed incl. record and goals); DEF c63489a9 rebuilt byte for byte; own checks pass
20-signoff-clean-1-1,c337095 (clean checkout),sign-off (hre_eco),12.2,0,12.2,0,0,8431.3,make signoff: SIGNOFF PASS (31 passed incl. frozen record and goals); DEF 2c9acd97 rebuilt byte for byte; own checks pass
21-release-1-1,79e18a0,sign-off (hre_eco),12.2,0,12.2,0,0,8431.3,--release: SIGNOFF PASS (31 passed); mutants 26/30 and 18/20 with the test for survivor 110
22-fast-first-layout,b271f8e with uncommitted changes,placement (hre_fast),11.5,0,19.7,,,,pins by the pin placer; every class met at SS with ideal clocks; synthesis 50858 cells at 833 ps
22-fast-first-layout,b271f8e with uncommitted changes,sign-off (hre_fast),12.4,0,6.7,,,,flow's routed timing; sign-off frozen failed on 778 pin and 332 pin order changes; pins now from the 1.0 abstract
23-fast-signoff-record,70cd932 (layout) and 6df3849 (configuration),placement (hre_fast),-16.8,-71.2,19.8,,,,1.0 pins; only the chain 5 scan output short at placement; +25.4 ps after global route
23-fast-signoff-record,70cd932 (layout) and 6df3849 (configuration),sign-off (hre_fast),16.0,0,7.0,8,0,8415.9,--record: SIGNOFF PASS (30 passed); IR 2.56/2.22%; SLVT 7.22%; no RTL change
24-release-2-0,0872ada,sign-off (hre_fast),16.0,0,7.0,,0,8415.9,--release: SIGNOFF PASS (31 passed incl. frozen record and goals); mutants 26/30 and 18/20; CI 18/18 on a fresh clone
25-signoff-clean-2-0,157bc33 (clean checkout),sign-off (hre hre_eco hre_fast),16.0,0,7.0,,0,8415.9,make signoff: SIGNOFF PASS on all three; DEFs c63489a9 2c9acd97 2472193c rebuilt byte for byte; own checks pass on all three; 168 min
26-spares-2-1,907ecfe (layout) and 7819d47 (record),placement (hre_fast),24.3,0,,,,,release 2.1: 83 islands and 5 tap islands placed after global placement; farthest cell 17.5 um
26-spares-2-1,907ecfe (layout) and 7819d47 (record),sign-off (hre_fast),10.3,0,8.9,9,0,8594.9,--record: SIGNOFF PASS (30 passed); IR 1.88/2.22%; clock-path slew 50.2 ps at SS after the trunk repeater (68.9 before); readiness: three example fixes fit
27-release-2-1,7819d47,sign-off (hre_fast),10.3,0,8.9,,0,8594.9,--release: SIGNOFF PASS (31 passed incl. frozen record and goals); mutants 26/30 and 18/20
28-signoff-clean-2-1,8598d57 (clean checkout),sign-off (hre hre_eco hre_fast),10.3,0,8.9,,0,8594.9,make signoff: SIGNOFF PASS on all three; DEFs c63489a9 2c9acd97 ffa21401 rebuilt byte for byte; own checks pass on all three; 178 min
29-metal-fix-2-2,b7ab1a8,sign-off (hre_metal),10.5,0,8.9,,0,8594.9,--record: SIGNOFF PASS (30 passed); goals: 0 cells added/removed/resized/moved and 64 nets rerouted; masks V1 M2 V2 M3; clamp setup +531.5 ps at SS; IR 1.88/2.22%
30-release-2-2,55fad16,sign-off (hre_metal),10.5,0,8.9,,0,8594.9,--release: SIGNOFF PASS (31 passed incl. lock frozen record and goals); mutants 26/30 and 18/20
31-signoff-clean-2-2,55fad16 (clean checkout),sign-off (hre hre_fast hre_eco hre_metal),10.5,0,8.9,,0,8594.9,make signoff: SIGNOFF PASS on all four; DEFs c63489a9 ffa21401 2c9acd97 6473beb2 rebuilt byte for byte; own checks pass on all four; the 2.2 step stopped on a make race after its sign-off and checks (fixed in 50856f9; the cut steps then passed); 187 min
32-signoff-clean-b8eb847,b8eb847 (clean checkout),sign-off (hre hre_fast hre_eco hre_metal),10.5,0,8.9,,0,8594.9,make signoff with the race fix: SIGNOFF PASS on all four; DEFs c63489a9 ffa21401 2c9acd97 6473beb2 rebuilt byte for byte; own checks pass on all four; status 0; 179 min
33-base-b-first-layouts,b8eb847 with the level uncommitted,final (hre_fast_b),7.9,0,10.7,,0,,flow figures of the second layout; first layout had the moved settings on the clk_cfg tap; crossing slack beyond the 40 ps budget >= +27.4 ps
34-base-b-layout,30914ba,final (hre_fast_b),7.9,0,10.6,2,0,,flow figures; rail-end feed (914 pieces); third swap tap flop; one tree buffer upsized for clock slew; own checks pass; hold buffers 3284 (2.1: 2721)
35-base-b-signoff-record,62bd257,sign-off (hre_fast_b),12.5,0,10.1,,0,8696.1,--record: SIGNOFF PASS (30 passed); frozen against 1.0; mutants 26/30 and 18/20; IR 1.78/2.22%; 77.29 mW
36-release-2-3,f7b5ed7,sign-off (hre_fast_b),12.5,0,10.1,,0,8696.1,--release: SIGNOFF PASS (31 passed incl. lock frozen record and goals); mutants 26/30 and 18/20
37-signoff-clean-6349fc0,6349fc0 (clean checkout) then 231185a for the 2.3 step,sign-off (hre hre_fast hre_eco hre_metal hre_fast_b),12.5,0,10.1,,0,8696.1,make signoff: SIGNOFF PASS with record on all five; DEFs c63489a9 ffa21401 2c9acd97 6473beb2 574c75bb rebuilt byte for byte; own checks pass on the first four; the 2.3 step stopped on a make race after its sign-off and checks (fixed in 231185a; the step then passed whole in 59 min); 239 min; figures of 2.3
38-mends-first-layouts,9ffbd30 to 436420c,final (hre hre_eco hre_fast_b),11.4,0,8.2,,0,,worst of three levels; flow reports (setup 49.7 1.0; 18.4 1.1; 11.4 2.3): DEFs cfb968c2 (1.0) cdeed95f (1.1) 0edd1797 (2.3); 1.0 pins taken from its abstract after the first layout moved 615; 1.1 ECO 1700 cells added; 2.3 die at 53% 29296 um2; synthesis variants of the partner check
39-mended-first-signoff,436420c,sign-off (hre_fast_b hre),9.2,0,7.0,,0,,worst of both (setup 9.2 2.3 and 61.1 1.0; hold 8.4 and 7.0); --record: SIGNOFF FAIL on mutants (24/30 on both; new survivors in the cold tie and the hot block marks) and on frozen of 2.3 (against a 1.0 DEF with moved pins; passed alone against the new one); every other check passed
40-mended-signoff,02796d2 (1.0 and 1.1) and 1575f6e (2.3) in clean clones,sign-off (hre hre_eco hre_fast_b),4.0,0,7.9,,0,,worst of three levels (setup 60.4 1.0; 24.9 1.1; 4.0 2.3; hold 7.9 / 11.0 / 10.6); --record: SIGNOFF PASS on all three (30 passed each); DEFs a143a7f1 8dafde20 8fe8d31e; own checks unit benches gate run and regression bench pass on all three; mutants 26/30 with the extra bench (24/30 by the locked bench alone)
41-one-channel-cold-list,bf97101 (layouts) and 5dab94d (make signoff whole: OPEN on all three),sign-off (hre hre_eco hre_fast_b),14.6,0,3.0,,0,,worst of three levels (setup 28.2 1.0; 28.4 1.1; 14.6 2.3; hold 3.0 / 8.3 / 10.2); --record: every layout check passes; locked lists run fails (untouched stripes 4013 and 4052 with shared sketch rows) so bench gatesim coverage mutants fail or stand open; DEFs 819bed81 76c0ceaf c9e35cb8; 1.1 ECO 1883 cells added 2837 nets rerouted after the repair hook took every gain; patched bench 26/30 mutants by the bench alone
42-make-signoff-whole,c87eecc in a clean clone (make signoff whole),sign-off (hre hre_eco hre_fast_b),14.6,0,3.0,,0,,worst of three levels as in run 41 (DEFs 819bed81 76c0ceaf c9e35cb8 byte for byte); SIGNOFF OPEN on all three (26 / 27 / 27 passed; open bench coverage mutants gatesim from the locked lists run); every step's targets passed; 116 minutes
43-range-mend-and-budget,7b1d194 to 52a9068 (layouts in the working build; 2.3 in a clean clone),sign-off (hre hre_eco hre_fast_b) local,17.2,0,13.9,,0,,figures of 1.0's last local sign-off (1.1 and 2.3 checked in part after their last mends); cold entry outside the range leaves the list; 1.0 and 1.1 constraints carry the 40 ps alignment budget; electrical misses found and mended (scan enable nets of 1.0 and 1.1 and the req_valid port buffer of 2.3); windows 49/61 49/71 67/68 ps; record failed on wire length until run 44 recorded it
44-make-signoff-record,974d870 in a clean clone (make signoff SIGNOFF_OPTIONS=--record),sign-off (hre hre_eco hre_fast_b),14.9,0,8.0,,0,,worst of three levels (setup 17.2 1.0; 14.9 1.1; 16.0 2.3; hold 13.9 / 13.7 / 8.0); SIGNOFF PASS on all three (29 / 30 / 30 passed) with pending empty; DEFs 5ab5dcfd ccb37fb5 a543c62f; every step's targets passed; 133 minutes
45-range-renew,2637ab5 (layouts in the working build),sign-off (hre hre_eco hre_fast_b) --only slack electrical,11.5,0,5.4,,0,,worst of three levels (setup 50.8 1.0; 21.2 1.1; 11.5 2.3; hold 5.4 / 13.0 / 10.0); the first probe result after a write that changes the range empties the cold list; windows 64/69 67/73 69/72 ps; DEFs 3735c853 ecef127a b1256539; range_renew fails before the mend and passes on all three
46-range-renew-signoff,fb76ddd in a clean clone (make signoff SIGNOFF_OPTIONS=--record); 1.1 again at 039b955 in the working build (make eco-signoff),sign-off (hre hre_eco hre_fast_b),11.5,0,5.4,,0,,worst of three levels (setup 50.8 1.0; 21.4 1.1; 11.5 2.3; hold 5.4 / 5.5 / 10.0); clean clone: 1.0 and 2.3 SIGNOFF PASS (29 / 30 passed) but 2.3 targets failed (budget self-test without a judgement; fd9ab74) and 1.1 failed the ECO goal (2011 added cells of 2000; 039b955 holds start nets; relaid 1.1 adds 1866 and ends SIGNOFF PASS with 30 passed); DEFs 3735c853 7dd3d803 b1256539; no release run
47-make-signoff-range-renew,b2d76e4 in a clean clone (make signoff SIGNOFF_OPTIONS=--record; then signoff run --release on each level),sign-off (hre hre_eco hre_fast_b),11.5,0,5.4,,0,,worst of three levels (setup 50.8 1.0; 21.4 1.1; 11.5 2.3; hold 5.4 / 5.5 / 10.0); SIGNOFF PASS on all three (29 / 30 / 30 passed) and every step's targets passed; release runs SIGNOFF PASS (30 / 31 / 31 passed); DEFs 3735c853 7dd3d803 b1256539 byte for byte; 1.1 ECO 1866 cells added 2792 nets rerouted; 148 minutes
