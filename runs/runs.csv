run,level,stage,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
synth_top_reset (one bound),rac_top,synthesis,-192,n/a,n/a,n/a,n/a,1817
synth_top_reset (bus input),rac_top,synthesis,1.6,n/a,n/a,n/a,n/a,1773
synth_top_reset (own bound),rac_top,synthesis,1.1,n/a,n/a,n/a,n/a,1789
synth_trial,rac_channel,synthesis,1.6,n/a,n/a,n/a,n/a,5887
synth_trial,rac_sched,synthesis,1.0,n/a,n/a,n/a,n/a,4240
synth_trial,rac_top,synthesis,1.1,n/a,n/a,n/a,n/a,1789
layout_first_placement (plan outline),rac_channel,placement,7.3,0,n/a,n/a,n/a,6864
layout_first_placement (plan outline),rac_sched,placement,19.6,0,n/a,n/a,n/a,5035
layout_first_placement,rac_channel,placement,0.5,0,-7.8,1,n/a,7040
layout_first_placement,rac_sched,placement,-3.6,-7.6,-7.5,1,n/a,5116
layout_first_placement,rac_top,placement,-289.5,-420277,51.2,957,n/a,2286
