u_out_fifo\.(write_binary|write_gray)\[
u_out_fifo\.g_entry\[\d\]\.u_entry_gate\.
