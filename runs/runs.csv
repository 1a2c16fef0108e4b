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
