# Expect: differ
# The committed table moves dsp_data[0] to the west end of the north edge.
s/^\(dsp_data\[0\] *N *M[0-9] *\)[0-9.]*/\10.000/
