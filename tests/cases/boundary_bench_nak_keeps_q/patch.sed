# A failed EPC capture sends NAK with Qfp unchanged, so three tags whose sum
# decodes as one RN16 at Q = 0 draw QUERY with Q = 0, ACK and NAK for ever.
/^            qfp       <= qfp_up;$/d
