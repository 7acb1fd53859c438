# Expect: request 480200e2 answered 48020000
# The REF_LATENCY bound of the top's decoder reads bit 1 of the write data as 0, so 226 is taken as 224.
/^ *[A-Za-z0-9]*_ASAP7_75t_[RLS]* \\u_decoder\.request_data\[1\]\$_DFFE_PP_ /,/;/{
  /\.QN(/{h;x;s/^ *\.QN(\([^)]*\)).*$/\1/;x}
}
/^ *AND4x[0-9]*_ASAP7_75t_[RLS]* /,/;/{
  /^ *\.A(/{G;s/^\( *\.A(\)\([^)]*\)\()[,]*\)\n\2$/\11'b1\3/;s/\n.*$//}
}
