# A wider channel for each pair, with more room for the read and write registers at the mouths.
set bank_channel 150.0
