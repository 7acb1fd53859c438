# Expect: outline differs from the LEF
# The abstract claims a die 1 um wide.
s/^\(  SIZE \)[0-9.]* BY/\11.000 BY/
