# a constraint line that synthesis could not take is only a warning in its log,
# so the log is read for it: $(call SYNTH_SDC_READ,LOG)
SYNTH_SDC_READ = ! grep -E '\[SDC-00[26]\]' $(1)
