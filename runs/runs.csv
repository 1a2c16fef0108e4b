run,level,stage,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
synth_top_reset (one bound),rac_top,synthesis,-192,n/a,n/a,n/a,n/a,1817,88b736a
synth_top_reset (bus input),rac_top,synthesis,1.6,n/a,n/a,n/a,n/a,1773,88b736a
synth_top_reset (own bound),rac_top,synthesis,1.1,n/a,n/a,n/a,n/a,1789,88b736a
synth_trial,rac_channel,synthesis,1.6,n/a,n/a,n/a,n/a,5887,88b736a
synth_trial,rac_sched,synthesis,1.0,n/a,n/a,n/a,n/a,4240,88b736a
synth_trial,rac_top,synthesis,1.1,n/a,n/a,n/a,n/a,1789,88b736a
layout_first_placement (plan outline),rac_channel,placement,7.3,0,n/a,n/a,n/a,6864,aed930c
layout_first_placement (plan outline),rac_sched,placement,19.6,0,n/a,n/a,n/a,5035,aed930c
layout_first_placement,rac_channel,placement,0.5,0,-7.8,1,n/a,7040,aed930c
layout_first_placement,rac_sched,placement,-3.6,-7.6,-7.5,1,n/a,5116,aed930c
layout_first_placement,rac_top,placement,-289.5,-420277,51.2,957,n/a,2286,aed930c
layout_top_reset (bypass removed),rac_top,placement,-82.7,-158.3,37.3,n/a,n/a,2275,50e1d6d
layout_top_reset (reset region),rac_top,placement,-4.0,-4.0,40.5,n/a,n/a,2275,50e1d6d
layout_top_reset,rac_channel,placement,0.5,0.0,-7.8,n/a,n/a,7040,50e1d6d
layout_top_reset,rac_sched,placement,-3.6,-7.6,-7.5,n/a,n/a,5116,50e1d6d
layout_top_route (first build; sign-off),rac_top,routing,-90.0,-906.5,-43.4,0,0,3825,f5a4f51
layout_top_route (second build),rac_top,global route,-399.5,-14180.5,-14.2,0,n/a,3998,f5a4f51
layout_top_route (second build),rac_top,routing,-290.4,-8365.3,-23.7,0,0,3998,f5a4f51
layout_first_route,rac_channel,clock tree,5.8,0.0,9.9,n/a,n/a,7507,3836399
layout_first_route,rac_channel,global route,-10.3,-10.3,5.5,0,n/a,7618,3836399
layout_first_route,rac_channel,route,5.3,0.0,9.3,0,0,7618,3836399
layout_first_route (first sign-off),rac_channel,sign-off,9.3,0.0,4.1,n/a,n/a,7591,3836399
layout_first_route,rac_sched,clock tree,3.2,0.0,10.0,n/a,n/a,5584,3836399
layout_first_route,rac_sched,global route,2.8,0.0,5.5,0,n/a,5655,3836399
layout_first_route,rac_sched,route,2.0,0.0,7.2,0,0,5655,3836399
layout_first_route (first sign-off),rac_sched,sign-off,0.4,0.0,2.0,n/a,n/a,5593,3836399
layout_first_route (port buffers),rac_sched,sign-off,1.9,0.0,1.9,n/a,n/a,5607,3836399
layout_first_route (ECO),rac_sched,eco,3.0,0.0,8.9,n/a,0,5695,3836399
layout_first_route,rac_sched,sign-off,4.2,0.0,7.1,n/a,n/a,5655,3836399
layout_first_route,rac_channel,sign-off,7.2,0.0,9.3,n/a,n/a,7618,3836399
ci dry run (clean clone),rac_top,routing,-96.1,-1105.6,-16.2,0,0,n/a,f5a4f51
layout_top_balance (clusters of 40; -40/290),rac_top,eco,-27.95,-3054.9,10.6,n/a,0,3861,cd55548
layout_top_balance (-30/300),rac_top,eco,15.7,0.0,1.75,n/a,0,3815,cd55548
layout_top_balance (-30/300; partition ECO),rac_top,eco,0.02,0.0,9.25,n/a,0,3881,cd55548
rtl_freeze,rac_channel,global route,7.8,0.0,10.0,2,n/a,7420,b0a1172
rtl_freeze,rac_channel,eco,15.2,0.0,10.2,n/a,0,7668,b0a1172
rtl_freeze,rac_sched,eco,2.8,0.0,10.1,5,0,5653,b0a1172
rtl_freeze,rac_top,eco,4.0,0.0,7.7,3,0,3857,b0a1172
layout_top_balance (balance step 29 ps),rac_top,eco,5.0,0.0,12.9,3,0,3857,4c5bb1f
signoff_whole,rac_channel,sign-off,12.2,0.0,10.0,n/a,0,7668,b0a1172
signoff_whole,rac_sched,sign-off,4.2,0.0,9.5,n/a,0,5653,b0a1172
signoff_whole (second top run),rac_top,sign-off,16.8,0.0,11.0,n/a,13,3857,4c5bb1f
signoff_whole (reset buffers),rac_top,eco,5.4,0.0,5.4,1,0,3896,abedc2b
signoff_whole (reset buffers),rac_top,sign-off,-7.9,-35.1,-0.65,n/a,13,3896,abedc2b
top_closure (band and groups by branch),rac_top,eco,-32.2,-6342.2,13.2,0,0,4144,cb87848
top_closure (hold in the ECO alone),rac_top,eco,-15.7,-262.7,12.3,0,0,4134,cb87848
top_closure (return stations apart),rac_top,eco,-7.8,-49.3,12.5,0,0,3977,cb87848
top_closure (balance in the ECO alone),rac_top,eco,1.4,0.0,13.5,0,0,3947,cb87848
top_closure (new power grid),rac_top,eco,4.7,0.0,13.2,0,0,3884,cb87848
top_closure (new power grid),rac_top,sign-off slack,-2.3,n/a,-3.9,n/a,n/a,3884,cb87848
top_closure (runs straight to the taps),rac_top,eco,7.3,0.0,11.2,0,0,3912,cb87848
top_closure (runs straight to the taps),rac_top,sign-off slack,-4.2,n/a,10.8,n/a,n/a,3912,cb87848
top_closure (release configuration),rac_top,eco,6.7,0.0,10.7,0,0,3930,cb87848
top_closure (release configuration),rac_top,sign-off slack,5.9,0.0,10.5,n/a,n/a,3930,cb87848
top_second (renewed record),rac_top,sign-off,5.9,0.0,10.5,n/a,0,3930,cb87848
frame_sync_pin (register beside its pin),rac_top,eco,-19.9,-23.7,12.8,n/a,n/a,4038,bf17ea1 with the region (not committed)
frame_sync_pin (ECO against the flat gap),rac_top,eco,5.6,0.0,10.6,0,0,3911,9aacb2e
frame_sync_pin (ECO against the flat gap),rac_top,sign-off slack,6.4,n/a,10.5,n/a,n/a,3911,9aacb2e
signoff_release (make signoff),rac_channel,sign-off,12.2,n/a,10.0,n/a,0,7668,9aacb2e
signoff_release (make signoff),rac_sched,sign-off,4.2,n/a,9.5,n/a,0,5653,9aacb2e
signoff_release (make signoff),rac_top,sign-off,6.4,n/a,10.5,n/a,0,3912,9aacb2e
signoff_release (--release),rac_channel,sign-off,12.2,n/a,10.0,n/a,0,7668,9aacb2e
signoff_release (--release),rac_sched,sign-off,4.2,n/a,9.5,n/a,0,5653,9aacb2e
signoff_release (--release),rac_top,sign-off,6.4,n/a,10.5,n/a,0,3912,9aacb2e
hold_padding (no padding anywhere),rac_channel,5_eco,14.1,0,9.7,0,0,7336.7,e477d44
hold_padding (no padding anywhere),rac_sched,5_eco,0.9,0,9.9,0,0,5476.0,e477d44
hold_padding (no padding anywhere),rac_top,5_eco,16.3,0,8.4,0,0,3812.5,e477d44
release_1_1 e477d44 (make signoff),rac_top,sign-off,7.9,n/a,-9.6,n/a,0,3812.6,e477d44
release_1_1 (make signoff),rac_channel,sign-off,13.8,n/a,8.2,n/a,0,7298.9,f3601af
release_1_1 (make signoff),rac_sched,sign-off,0.6,n/a,9.4,n/a,0,5497.4,f3601af
release_1_1 (make signoff),rac_top,sign-off,7.9,n/a,11.0,n/a,0,3983.5,f3601af
release_1_1 trunk lane and fine delay cells (flow),rac_top,5_eco,13.72,0.0,10.97,n/a,n/a,4072.7,1342060
release_1_1 leakage recovery (flow),rac_top,5_eco,10.01,0.0,11.5,n/a,n/a,3936.6,df7fd16
release_1_1 df7fd16 (make signoff),rac_channel,sign-off,13.8,n/a,8.2,n/a,0,7298.9,df7fd16
release_1_1 df7fd16 (make signoff),rac_sched,sign-off,0.6,n/a,9.4,n/a,0,5497.4,df7fd16
release_1_1 df7fd16 (make signoff),rac_top,sign-off,5.0,n/a,10.7,n/a,0,3936.7,df7fd16
client_inputs early branch attempt 5 (flow),rac_channel,5_eco,6.78,0.0,5.26,n/a,n/a,7294.1,f856bfe with the attempt's settings (not committed)
client_inputs early branch attempt 5 (flow),rac_top,5_eco,-11.51,-57.5,7.96,n/a,n/a,3992.5,f856bfe with the attempt's settings (not committed)
client_inputs early branch attempt 6 (flow),rac_channel,5_eco,1.9,0.0,10.03,n/a,n/a,7295.0,f856bfe with the attempt's settings (not committed)
client_inputs early branch attempt 6 (flow),rac_top,5_eco,-4.49,-11.2,6.71,n/a,n/a,3907.8,f856bfe with the attempt's settings (not committed)
client_inputs early branch attempt 6 (sign-off placement routing power slack),rac_channel,sign-off,1.6,n/a,8.1,n/a,n/a,7295.0,f856bfe with the attempt's settings (not committed)
client_inputs return data attempt 1 (flow),rac_sched,5_eco,-0.78,n/a,5.56,n/a,n/a,5526.0,f856bfe with the attempt's settings (not committed)
client_inputs return data attempt 3 (flow),rac_sched,5_eco,0.65,0.0,8.72,n/a,n/a,5528.5,f856bfe with the attempt's settings (not committed)
client_inputs return stations 1 and 2 at -35 ps (flow),rac_top,5_eco,9.29,0.0,11.87,n/a,n/a,3909.0,f856bfe with the offsets (not committed)
client_inputs channel tree clusters of 60 (sign-off placement routing power slack),rac_channel,sign-off,8.6,n/a,8.2,n/a,n/a,7316.3,f856bfe with the cluster size (not committed)
client_inputs channel tree clusters of 60 (flow),rac_top,5_eco,-7.83,-22.3,8.55,n/a,n/a,3882.6,f856bfe with the cluster size (not committed)
client_inputs scheduler tree clusters of 40 (sign-off placement routing power slack),rac_sched,sign-off,-0.4,n/a,9.2,n/a,n/a,5504.6,f856bfe with the cluster size (not committed)
release_1_2 extraction check on release 1.1's top (router's extractor),rac_top,final,n/a,n/a,n/a,n/a,n/a,3936.7,df7fd16
release_1_2 new extraction no padding variant A (flow),rac_channel,5_eco,13.92,0.0,9.93,n/a,n/a,7330.4,3240c25 (working tree before commit)
release_1_2 new extraction no padding variant A (flow),rac_sched,5_eco,4.99,0.0,9.56,n/a,n/a,5509.7,3240c25 (working tree before commit)
release_1_2 new extraction no padding variant A (flow),rac_top,5_eco,3.3,0.0,9.75,n/a,n/a,3878.8,3240c25 (working tree before commit)
release_1_2 variant A (sign-off slack clocks electrical),rac_top,sign-off,11.9,n/a,9.8,n/a,n/a,3879.0,3240c25 (working tree before commit)
release_1_2 release run (sign-off),rac_channel,sign-off,14.1,n/a,9.9,n/a,n/a,7330.4,d7358f5
release_1_2 release run (sign-off),rac_sched,sign-off,5.1,n/a,9.1,n/a,n/a,5509.7,d7358f5
release_1_2 release run (sign-off),rac_top,sign-off,11.9,n/a,9.8,n/a,n/a,3879.0,d7358f5
short_main_reset new layout (flow),rac_channel,5_eco,13.92,0.0,9.93,n/a,0,7330.4,046d48b
short_main_reset new layout (flow),rac_sched,5_eco,4.99,0.0,9.56,n/a,0,5509.7,046d48b
short_main_reset new layout (flow),rac_top,5_eco,2.19,0.0,8.41,n/a,0,3776.4,046d48b
short_main_reset make signoff (sign-off),rac_channel,sign-off,14.1,n/a,9.9,n/a,n/a,7330.4,046d48b
short_main_reset make signoff (sign-off),rac_sched,sign-off,5.1,n/a,9.1,n/a,n/a,5509.7,046d48b
short_main_reset make signoff (sign-off),rac_top,sign-off,23.7,n/a,8.4,n/a,n/a,3776.6,046d48b
