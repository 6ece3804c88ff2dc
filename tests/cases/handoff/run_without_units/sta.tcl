read_sdc $::so::sdc
write_sdc effective.sdc
