# Reference capture that counts a ref_first word's instant with the REF_LATENCY loaded at its capture edge
# File: ref_capture.sv
# Run: latency_write
s/word_instant <= cycle_now - latency_in;/word_instant <= cycle_now - ref_latency;/
