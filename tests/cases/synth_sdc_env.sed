# Failing case of make check-settings: synthesis constraints taken from the
# environment when set there, as make signoff's call for another release
# finds release 1.0's
s/^export SYNTH_SDC = /export SYNTH_SDC ?= /
