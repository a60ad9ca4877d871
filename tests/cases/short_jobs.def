# ============================================================================
# short_jobs.def
# Short jobs at the decoder's shortest keep-pace length
# ============================================================================

# Blocks are made by the model's corpus generator, as in corpus.def, at the
# shortest length of each class from the specification's decoder section.
# The seeds differ from those of corpus.def, on which the lengths were found,
# so these blocks were never used to set them. A check line holds the CRC-32
# of all blocks of a set in order (make model-rates-short).

#    set         seed                 blocks  length
set  text        0x5445585400000002   512     630
set  repetitive  0x5245504500000002   512     588
set  mix         0x4D49580000000002   512     642

#      set         CRC-32 of all blocks
check  text        94a60e53
check  repetitive  5e701876
check  mix         64ce342b
