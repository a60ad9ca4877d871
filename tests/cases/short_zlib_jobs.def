# ============================================================================
# short_zlib_jobs.def
# Short zlib jobs at the zlib shortest keep-pace length
# ============================================================================

# The sets of short_jobs.def, with their seeds, made again at the shortest
# length of zlib jobs of each class from the budget of zlib jobs in the
# specification's zlib section, and framed as zlib by the core bench.

#    set         seed                 blocks  length
set  text        0x5445585400000002   512     636
set  repetitive  0x5245504500000002   512     588
set  mix         0x4D49580000000002   512     642
