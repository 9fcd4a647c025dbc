# ----------------------------------------------------------------
# abstract_fault.sed: one pin moved by one database unit
# ----------------------------------------------------------------
# Moves the pin in_valid 1 nm along the edge (north, or south when its y
# ends in 9, to avoid a carry), which the abstract compare must report.
/^ *- in_valid + NET in_valid /,/;/{
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)0 )/\11 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)1 )/\12 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)2 )/\13 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)3 )/\14 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)4 )/\15 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)5 )/\16 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)6 )/\17 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)7 )/\18 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)8 )/\19 )/
  t
  s/\(+ FIXED ( [0-9-]* [0-9-]*\)9 )/\18 )/
}
