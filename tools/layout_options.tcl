# laypnr's own options, read by the flow's stages after placement

# Hold repair in laypnr also pads endpoints that already meet the hold
# margin, against coupling and variation, by up to 0.6% of the cell area and
# 3% where skew is set on purpose. The flow's hold margin already covers the
# gap to sign-off and to flat timing in the partitions, so there only
# endpoints below it are repaired. A level that sets hold_padding keeps it.
if {[info exists hold_padding] && $hold_padding} {
  set hold_repair_options {}
} else {
  set hold_repair_options {-hold_missed_only}
}
