# NOISE CURES
# laypnr buffers nets into and over hardened blocks against coupling from switching neighbours, which no
# limit of the specification asks for and sign-off does not check. At the top that took 9,451 buffers at
# global route and raised the overflow from 193 to 991 tracks (run core-route-3), so the cures are off. The
# setting is kept in the database and holds for every later stage.
set_signoff_parts -noise_cures 0
