run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
1,synth-sky130,synthesis,0.030,,,,,241917
2,synth-ihp-reference,synthesis,1.590,,,,,531919
3,place-unit-fences,placement,-2.830,-43.12,0.174,78462,,389207
4,place-no-fences,placement,-1.395,-14.63,0.145,13928,,334344
5,place-north-store-flipped,placement,-0.971,-6.95,0.147,12005,,332152
6,place-despreader-fence,placement,-0.485,-0.51,0.145,11826,,332419
7,place-density-055-seed-1,placement,-3.400,-47.77,0.146,21906,,338279
8,place-density-055-seed-2,placement,-0.104,-0.10,0.145,19473,,333434
9,place-density-055-seed-3,placement,-2.544,-18.62,0.146,16352,,332139
10,place-density-045,placement,-0.957,-6.86,0.148,18470,,340585
11,place-density-060,placement,-0.983,-7.14,0.145,18099,,337201
12,place-density-065-seed-2,placement,-0.236,-0.30,0.146,12743,,327089
13,place-density-065-seed-3,placement,0.192,0.00,0.145,15807,,328406
14,place-density-065-routability,placement,-1.787,-42.13,0.225,21806,,332290
15,place-mouths-20,placement,-3.155,-75.06,0.145,26899,,335958
16,place-mouths-20-units-whole,placement,-0.231,-0.80,0.147,20720,,330180
17,place-rows-nearest-line,placement,-0.302,-0.78,0.285,17061,,329784
18,place-inner-channels-widest,placement,-0.152,-0.25,0.283,12268,,325954
19,place-inner-channels-widest-seed-2,placement,-0.227,-0.38,0.299,14330,,326702
20,place-inner-channels-widest-seed-3,placement,-0.304,-0.30,0.282,10297,,326332
21,place-store-read-faces-inner,placement,-0.266,-0.27,0.280,10187,,327717
22,place-store-read-faces-inner-seed-2,placement,-0.169,-0.23,0.282,11713,,328877
23,place-store-read-faces-inner-seed-3,placement,-0.194,-0.48,0.281,9718,,328446
24,place-store-all-three-flipped,placement,-0.324,-0.94,0.288,15527,,328686
25,place-inner-gaps-74,placement,-0.165,-0.17,0.310,2969,,334492
26,place-units-whole-95pct,placement,-0.336,-1.22,0.275,5985,,335299
27,route-inner-channels-115,global route,0.457,0.00,0.087,1944,,333841
28,route-density-055,global route,0.430,0.00,0.109,1861,,334027
29,route-padding-dense-units,global route,1.176,0.00,0.105,1879,,331867
30,route-padding-all-cells,global route,0.891,0.00,0.099,892,,334274
31,route-edge-channels-74-51,global route,0.951,0.00,0.103,594,,330974
32,route-edge-channels-density-060,detailed route,0.670,0.00,0.102,540,0,332620
33,route-despreader-fence-045,global route,1.124,0.00,0.104,670,,335265
34,route-padding-two-sites,global route,-0.146,-0.60,0.101,5645,,341455
35,route-mouths-20,global route,1.151,0.00,0.105,1057,,331731
36,route-clock-padded-taps,eco,0.625,0.00,0.083,2,0,
37,route-clock-despreader-drop,eco,,,,0,0,
38,route-clock-south-edge-split,eco,0.678,0.00,0.112,0,0,
39,route-clock-pad-ban,eco,1.220,0.00,0.063,0,0,
40,route-slot-cells-unpadded,global route,1.115,0.00,0.107,11,,335113
41,route-padding-inner-units,global route,0.549,0.00,0.107,1,,331515
42,route-slot-unpadded-density-062,global route,1.182,0.00,0.104,3,,332205
43,route-slot-unpadded-right-pad,global route,0.733,0.00,0.102,1,,329560
44,route-two-modes,eco,1.370,0.00,0.052,2,0,350108
45,route-final-routes-met3-005,global route,,,,2,,
46,route-cuts-met1-010,eco,1.447,0.00,0.052,0,0,350216
47,route-plain-commands,eco,1.213,0.00,0.122,1,0,
48,route-final,eco,1.447,0.00,0.052,0,0,350216
49,signoff-netlist-names,signoff,1.447,0.00,0.052,0,,350216
50,signoff-second,signoff,1.279,0.00,0.052,0,5,331850
51,route-no-small-drives,eco,0.751,0.00,0.080,0,0,
52,route-scan-enable-shift-free,eco,1.581,0.00,0.043,0,0,
53,signoff-pass,signoff,1.581,0.00,0.043,0,0,332610
54,place-correlator-fence,eco,1.307,0.00,0.039,0,0,
55,place-correlator-fence-test-mode-held,global route,,,,2,,
56,place-correlator-fence-met1-open,global route,,,,2,,
57,synth-sky130-holdoff-discard,synthesis,0.120,,,,,
58,route-read-clock-latest-leaf,eco,1.366,0.00,0.108,0,0,
59,route-read-leaf-clkbuf8,eco,,,,0,0,
60,route-read-leaves-two-levels-up,clock tree,,,,,,
61,route-read-leaves-on-tap,eco,0.330,0.00,0.069,0,0,
62,route-read-leaves-four-padded,eco,0.874,0.00,0.095,0,0,
63,route-read-tap-among-registers,eco,1.063,0.00,0.063,0,0,
64,route-read-tap-beside-tap,eco,1.062,0.00,0.100,0,0,
65,route-read-hub,eco,0.724,0.00,0.105,0,0,
66,route-read-clk1-nearest-leaf,eco,0.726,0.00,0.078,0,0,
67,signoff-read-clocks,signoff,0.726,0.00,0.078,0,,
68,route-clk1-buffer-beside-leaf,global route,,,,2,,
69,route-read-tap-offset,global route,,,,1,,
70,route-eco-clk1-buffers,eco,0.417,0.00,0.108,0,0,
71,signoff-pass-read-clocks,signoff,0.651,0.00,0.096,0,0,328311
72,route-read-early-0.1,global route,,,,1,,
73,route-eco-idle-clock-cells,eco,0.412,0.00,0.104,0,0,
74,signoff-pass-idle-cells-removed,signoff,0.656,0.00,0.092,0,0,327664
75,place-turned-first,placement,-0.206,-0.21,0.281,5796,,332561
76,place-turned-channels-96-67,placement,,,,34218,,337559
77,place-turned-unit-fences,placement,,,,88302,,346510
78,place-turned-no-fences,placement,-0.590,-1.08,0.333,849,,335634
79,place-turned-correlator-fence,placement,-1.252,-6.79,0.274,1319,,330902
80,place-turned-correlator-glue,placement,0.053,0.00,0.281,636,,331963
81,place-turned-mouths-all,placement,-0.171,-0.30,0.283,2869,,333754
82,place-turned-faces-gcell,placement,-0.421,-3.60,0.279,1213,,331448
83,place-turned-unit-fences-2,placement,0.188,0.00,0.280,30987,,337953
84,place-turned-scan-enable,placement,-0.213,-0.81,0.275,199,,330436
85,place-turned-unit-fences-3,placement,-0.132,-0.13,0.277,16633,,335468
86,place-turned-channels-90-67-60,placement,-0.271,-0.41,0.279,1325,,329003
87,place-turned-channels-115-42,placement,0.103,0.00,0.278,601,,328794
88,place-turned-channels-104-68,placement,0.107,0.00,0.280,455,,326482
89,route-turned-write-mouths,global route,,,,60,,
90,route-turned-channels-74-36,global route,,,,441,,
91,route-turned-channels-112-62-34,global route,,,,75,,
92,route-turned-read-mouths,global route,,,,293,,
93,route-turned-padding-2,global route,,,,277,,
94,route-turned-middle-corridor-half,global route,,,,20,,
95,route-turned-write-ends,global route,,,,132,,
96,route-turned-despreader-east,global route,,,,295,,
97,route-turned-routability,global route,,,,1722,,
98,route-turned-write-north,global route,,,,265,,
99,route-turned-evacuate,global route,,,,1107,,
100,route-turned-first-detailed,detailed route,0.747,0.00,0.097,18,0,
101,route-clock-leaf-balance,eco,,,,,,
102,route-clock-read-leaves-to-clk1-leaf,eco,,,,,,
103,route-clock-clk1-clkbuf2,eco,,,,,,
104,route-clock-gated-at-target,eco,,,,,,
105,route-clock-ninth-decile,eco,,,,,,
106,route-clock-clk1-after-target,eco,,,,,,
107,route-clock-gate-copy-clk1,eco,,,,,,
108,route-clock-gate-lead-032,eco,,,,,,
109,route-clock-gate-lead-040,eco,,,,,,
110,route-outline-final,eco,0.389,0.00,0.112,11,0,
111,signoff-outline-first,signoff,0.444,0.00,0.048,0,0,334530
112,route-read-leaves-along-face,eco,1.335,0.00,0.112,16,0,
113,signoff-outline-pass,signoff,1.464,0.00,0.040,0,0,340870
114,release-make-signoff,signoff,1.464,0.00,0.040,16,0,340870
115,release-signoff-release,signoff,1.464,0.00,0.040,16,0,340870
116,release-rebuild-clean-clone,final,,,,,,
117,release-rebuild-halo-comment,final,,,,,,
118,eco1-first-cone-reuse,eco,-4.910,,0.105,,0,
119,eco1-cones-whole,eco,-0.055,,0.112,,0,
120,eco1-repair-new-nets,eco,1.302,,0.112,,0,
121,eco1-signoff-partial,signoff,1.436,0.00,0.041,,,344250
122,eco1-signoff-first,signoff,1.436,0.00,0.041,,16,344250
123,eco1-settled-level,signoff,1.411,0.00,0.039,24,0,344422
124,eco1-function,signoff,,,,,,
125,eco1-signoff-record,signoff,1.411,0.00,0.039,24,0,344422
126,release-1-1-make-signoff-first,signoff,1.411,0.00,0.039,24,0,344422
127,release-1-1-make-signoff,signoff,1.411,0.00,0.039,24,0,344422
128,release-1-1-release-verdict,signoff,1.411,0.00,0.039,24,0,344422
129,grade-100mhz-first-place,placement,-1.604,-17.080,0.222,536,,333765
130,grade-100mhz-synth-margin,placement,-1.410,-9.530,0.274,,,333828
131,grade-100mhz-no-adder-cells,placement,-1.177,-21.244,0.247,,,354912
132,grade-100mhz-both-synth-levers,placement,-1.299,-24.384,0.280,,,356054
133,grade-100mhz-release-1-1-floorplan,placement,-0.487,-5.828,0.242,116,,337769
134,grade-100mhz-changes-no-adder-cells,placement,-0.594,-7.359,0.279,1810,,354410
135,grade-100mhz-changes-margin-1-0,placement,-1.120,-21.471,0.268,1314,,337955
136,grade-100mhz-changes-margin-1-4,placement,-0.433,-2.806,0.280,2005,,340550
137,grade-100mhz-changes-margin-1-8,placement,-1.443,-24.568,0.251,1820,,341671
138,grade-100mhz-rtl-freeze-place,placement,0.549,0.00,0.282,375,,337217
139,grade-100mhz-first-route-east-registers,global-route,0.500,0.00,0.101,288,,
140,grade-100mhz-first-route,eco,0.774,0.00,0.110,27,0,
141,grade-100mhz-first-signoff,signoff,0.690,0.00,0.103,27,0,347135
142,grade-100mhz-signoff-pass,signoff,0.737,0.00,0.039,28,0,345351
143,release-2-0-make-signoff,signoff,0.737,0.00,0.039,28,0,345351
144,release-2-0-power-check,power,,,,,,
145,lp-port-gates-first,global-route,0.597,0.00,0.100,120,,
146,lp-accumulator-mouth-blockage,global-route,-0.547,-0.547,0.281,118,,
147,lp-route-limit-120-edges,eco,0.608,0.00,0.102,99,0,
148,lp-read-gates-off-port-net,eco,0.656,0.00,0.100,99,0,
149,lp-port-leaves-stepped,eco,0.464,0.00,0.118,,0,
150,lp-port-leaves-chosen-unreported,eco,,,,,0,
151,lp-port-leaves-chosen-held,eco,0.485,0.00,0.100,,0,
152,lp-port-leaves-eco-sizes,eco,0.479,0.00,0.116,,0,
153,lp-port-leaves-eco-feeds,eco,0.480,0.00,0.116,,0,
154,lp-port-leaves-slew-guard,eco,0.725,0.00,0.116,,0,
155,lp-port-leaves-eco-delay-cells,eco,0.725,0.00,0.116,,0,
156,lp-port-leaves-eco-second-round,eco,0.725,0.00,0.116,,0,
157,lp-port-leaves-by-area,global-route,,,,191,,
158,lp-port-leaves-largest-miss-signoff,signoff,0.725,0.00,0.116,,0,
159,lp-no-feed-above-gate,eco,0.512,0.00,0.118,116,0,
160,lp-port-gate-copies,eco,0.509,0.00,0.116,,0,
161,lp-port-delay-cells-removed,eco,0.509,0.00,0.116,,0,
162,lp-port-delay-cells-sized,eco,0.509,0.00,0.116,,0,
163,lp-port-groups-of-eight,global-route,,,,140,,
164,lp-port-delay-cells-sized-signoff,signoff,0.509,0.00,0.116,,0,
165,lp-m2-clock-cells-kept,eco,0.332,0.00,0.115,,0,
166,lp-m2-root-buffer,global-route,0.292,0.00,0.100,151,,
167,lp-port-groups-by-span,global-route,,,,146,,
168,lp-port-leaf-split-eco,eco,0.509,0.00,0.116,,0,
169,lp-port-leaf-split-both-rounds,eco,0.509,0.00,0.116,,0,
170,lp-port-leaf-split-moved,eco,0.509,0.00,0.116,,0,
171,lp-port-leaf-split-repeated,eco,0.644,0.00,0.111,118,0,
172,lp-signoff-record,signoff,0.644,0.00,0.111,118,0,349080
173,lp-port-gate-after-buffer,eco,0.509,0.00,0.116,,0,
174,lp-port-gate-copy-through-tree,eco,0.450,0.00,0.112,116,0,
175,lp-signoff-pass-record,signoff,0.450,0.00,0.112,116,0,349834
176,release-2-1-make-signoff-first,own-checks,0.450,0.00,0.112,116,0,
177,release-2-1-make-signoff,signoff,0.450,0.00,0.112,116,0,349834
178,release-2-1-margin-classes,signoff,0.450,0.00,,,,
179,release-2-1-hot-gcells,global route,,,,116,,
180,release-2-1-spare-tracks,final,,,,,,
181,trial-repair-setup-margin,signoff,0.876,0.00,0.111,120,0,349704
182,eco2-first-form,eco,0.450,0.00,0.112,,0,349834
183,eco2-second-form-met4,eco,0.450,0.00,0.112,,0,349834
184,eco2-second-form-met3,eco,0.450,0.00,0.112,,0,349834
185,release-2-2-signoff-record,signoff,0.450,0.00,0.112,,0,349834
186,trial-eco2-double-spacing,eco,0.450,0.00,0.112,,0,349834
187,release-2-2-make-signoff-first,signoff,0.450,0.00,0.112,116,0,349834
188,release-2-2-make-signoff,signoff,0.450,0.00,0.112,116,0,349834
189,r23-first-layout,eco,0.404,0.00,0.106,117,0,
190,r23-port-leaves-fed-late,eco,0.405,0.00,0.108,117,0,
191,r23-gate-copy-put-back,eco,0.404,0.00,0.106,117,0,
192,r23-port-leaves-both,eco,0.405,0.00,0.108,117,0,
193,release-2-3-signoff-wrong-views,signoff,,,,,,
194,release-2-3-signoff-record,signoff,0.304,0.00,0.085,117,0,358641
195,head-50537ed-rebuild-2-1-2-2,signoff,0.450,0.00,0.112,116,0,349834
196,release-2-3-make-signoff,signoff,0.304,0.00,0.085,117,0,358641
197,r24-first-layout-route-stop,global_route,,,,186,,
198,r24-route-limit-lifted,eco,0.269,0.00,0.112,169,0,
199,r24-port-rounds-sizes,eco,0.269,0.00,0.112,169,0,
200,r24-port-rounds-raise,eco,0.269,0.00,0.112,169,0,
201,r24-tap-copy-between-cells,eco,0.008,0.00,0.112,169,0,
202,r24-tap-copy-from-trunk,eco,0.269,0.00,0.112,169,0,
203,r24-tap-delay-cell,eco,0.269,0.00,0.112,169,0,
204,r24-no-raise-onto-delay-cell,eco,0.269,0.00,0.112,169,0,
205,r24-leaf-delay-cell-slew,eco,0.269,0.00,0.112,169,0,
206,r24-committed-last-stage,eco,0.269,0.00,0.112,169,0,
207,r21-rebuild-committed-flow,eco,0.255,0.00,0.118,116,0,
208,r24-own-checks,own-checks,0.269,0.00,0.112,169,0,
209,release-2-4-signoff-record,signoff,0.305,0.00,0.043,169,0,350444
210,release-2-4-make-signoff-stopped,signoff,,,,,,
211,release-2-4-make-signoff-no-record,signoff,0.305,0.00,0.043,169,0,350444
212,release-2-4-make-signoff,signoff,0.305,0.00,0.043,169,0,350444
