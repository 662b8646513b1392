# laypnr's cure of nets that neighbours could disturb answers no limit of the
# sign-off, and after the first global route of the top it put 18,000
# buffers on the nets into and over the partitions. The setting is kept in
# the database for the later stages.
set_signoff_parts -noise_cures 0
