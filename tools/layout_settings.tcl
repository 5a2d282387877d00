# NOISE CURES
# laypnr buffers nets into and over hardened blocks against coupling from switching neighbours, which no
# limit of the specification asks for and sign-off does not check. At the top that took 9,451 buffers at
# global route and raised the overflow from 193 to 991 tracks (run core-route-3), so the cures are off. The
# setting is kept in the database and holds for every later stage.
set_signoff_parts -noise_cures 0

# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the hold margin narrowly, unless told to repair
# only the ends that miss it. At the top's global route that padding took 2,500 of 3,547 hold buffers,
# all added after every end met the margin (run core-route-4). The stock flow's repair helper gets the
# option in every stage whose hook sources this file.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -hold_missed_only {*}$args
  }
}
