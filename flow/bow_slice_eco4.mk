# Release 1.7: the partition laid out again from synthesis of the patched copy with eco4, with the settings and
# spare cells of the base revision of release 1.4. Its outline, pins and pin order stay release 1.3's, which the
# interface check holds, so that the top keeps its routed database around it.
include flow/bow_slice_spares.mk
