# Misses of the released layouts that a later release removes, a row each
scan_chain_end_1_0 chain 1 ends on tx_tag[0] and chain 8 ends on rxa_tag[15]. The tx_tag[0] register also drives scan_out_buffer_1, so the merged port's latest clock to output at slow spreads over 0.66 ns, against 0.24 ns without tx_tag[0] at 3.405 ns (run record of runs 07 and 08, section 3). The rxa_tag[15] register drives scan_out_buffer_8 through two buffers.
