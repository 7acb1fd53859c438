# Expect: in column 0, the setting is 14 um
set ::env(MIDDLE_CHANNEL_UM) 14
