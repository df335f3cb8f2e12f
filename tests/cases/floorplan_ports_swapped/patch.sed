# Ports 0 and 1 trade places on the south edge: every pin of the one takes
# the position of its namesake in the other.
/^PINS/,/^END PINS/{
  s/^\(    - [a-z_]*\)0\(\(\[[0-9]*\]\)\? + NET [a-z_]*\)0/\1#\2#/
  s/^\(    - [a-z_]*\)1\(\(\[[0-9]*\]\)\? + NET [a-z_]*\)1/\10\20/
  s/^\(    - [a-z_]*\)#\(\(\[[0-9]*\]\)\? + NET [a-z_]*\)#/\11\21/
}
