# Expect: is not the ECO's
/^except = \[/{n;d}
