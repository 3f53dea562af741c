# Spares and pins of the extra-row fix on the routed release 1.4
# claim SPARE PIN NET connects an input or output of a spare of the spare map; rewire CELL PIN NET moves a pin
# of a function cell; net NAME creates a net. Every other net must exist in the start database.
net	u_packet.after_view
net	fix_idle_beat
net	fix_sample_beat
net	fix_extra_row_n
net	fix_after_view_live_n
net	fix_error_n
net	fix_status_error_d
net	fix_after_view_kept_n
net	fix_after_view_d
net	fix_in_valid_n

# Discarded sample beat while after_view is set
claim	spare_g72_nor2_0	A	_01161_
claim	spare_g72_nor2_0	B	_00845_
claim	spare_g72_nor2_0	Y	fix_idle_beat
claim	spare_g72_nor2_1	A	u_packet.in_first
claim	spare_g72_nor2_1	B	net6516
claim	spare_g72_nor2_1	Y	fix_sample_beat
claim	spare_g72_nand2_0	A	fix_idle_beat
claim	spare_g72_nand2_0	B	fix_sample_beat
claim	spare_g72_nand2_0	Y	fix_extra_row_n
claim	spare_g72_nand2_1	A	u_packet.after_view
claim	spare_g72_nand2_1	B	_01512_
claim	spare_g72_nand2_1	Y	fix_after_view_live_n

# Error flag input
claim	spare_g72_inv1_0	A	_27604_
claim	spare_g72_inv1_0	Y	fix_error_n
claim	spare_g72_o21ai	A1	fix_extra_row_n
claim	spare_g72_o21ai	A2	fix_after_view_live_n
claim	spare_g72_o21ai	B1	fix_error_n
claim	spare_g72_o21ai	Y	fix_status_error_d
rewire	u_packet.status_error$_DFF_P_	D	fix_status_error_d

# after_view next state
claim	spare_g72_inv1_1	A	_19510_
claim	spare_g72_inv1_1	Y	fix_in_valid_n
claim	spare_g72_a22oi	A1	u_packet.after_view
claim	spare_g72_a22oi	A2	fix_in_valid_n
claim	spare_g72_a22oi	B1	u_packet.after_view
claim	spare_g72_a22oi	B2	_00840_
claim	spare_g72_a22oi	Y	fix_after_view_kept_n
claim	spare_g72_a21oi	A1	_27092_
claim	spare_g72_a21oi	A2	fix_after_view_kept_n
claim	spare_g72_a21oi	B1	net7440
claim	spare_g72_a21oi	Y	fix_after_view_d

# after_view register, on a leaf of the control clock gate and in scan chain 4 after fill_ends_view
claim	spare_g72_sdfrbpq	D	fix_after_view_d
claim	spare_g72_sdfrbpq	CLK	clknet_leaf_2__00464_
claim	spare_g72_sdfrbpq	SCE	net8421
claim	spare_g72_sdfrbpq	SCD	u_packet.fill_ends_view
claim	spare_g72_sdfrbpq	Q	u_packet.after_view
rewire	u_packet.state[0]$_DFF_P_	SCD	u_packet.after_view

# The after_view register joins chain 4, which grows from 507 to 508 flip-flops
chain	4
