# Every small buffer of the partition becomes a delay cell, which breaks
# setup inside each instance.
s/^\( *\)sg13g2_buf_[12] /\1sg13g2_dlygate4sd3_1 /
