# Expect: check id_value FAILED: ID read answered 8800ac02, expected ID ac03
# ID reads 0xAC02, the identity of releases 1.1 and 2.0.
s/localparam logic \[15:0\] ID_VALUE = 16'hAC03;/localparam logic [15:0] ID_VALUE = 16'hAC02;/
