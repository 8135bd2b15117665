# ID bit 12 from the tie high beside u_bit_0
disconnect _57910_ A
connect _57910_ A spare_revision_0_high

# one idle cycle after each last beat, with spares of cluster 73 beside the input port
# Flops have only QN, so in_ready_q arrives inverted on _02372_ and the spare flop gives
# last_beat_q through an inverter. ready_now is built inverted (in_ready_q_n | last_beat_q)
# and takes over the two logic loads of _02372_. The scan chain stays on _02372_.
net eco_last_beat
net eco_ready_now_n
net eco_last_input_n
net eco_last_beat_next
net eco_last_beat_delay
net eco_last_beat_d

disconnect spare_73_inv_0 A
connect spare_73_inv_0 A scan_chain_0_442
connect spare_73_inv_0 Y eco_last_beat

disconnect spare_73_or2_0 A
disconnect spare_73_or2_0 B
connect spare_73_or2_0 A _02372_
connect spare_73_or2_0 B eco_last_beat
connect spare_73_or2_0 Y eco_ready_now_n

disconnect _91691_ B
connect _91691_ B eco_ready_now_n
disconnect _59231_ A
connect _59231_ A eco_ready_now_n

# last_beat_next = in_valid & in_last & ready_now = !(nand(in_valid, in_last) | ready_now_n)
disconnect spare_73_nand2_0 A
disconnect spare_73_nand2_0 B
connect spare_73_nand2_0 A net4347
connect spare_73_nand2_0 B net4346
connect spare_73_nand2_0 Y eco_last_input_n

disconnect spare_73_nor2_0 A
disconnect spare_73_nor2_0 B
connect spare_73_nor2_0 A eco_last_input_n
connect spare_73_nor2_0 B eco_ready_now_n
connect spare_73_nor2_0 Y eco_last_beat_next

# Two buffers delay the flop's input for hold at FF, since from the in_valid and in_last pins
# the path has only the input buffer, the NAND and the NOR.
disconnect spare_73_buf2_0 A
connect spare_73_buf2_0 A eco_last_beat_next
connect spare_73_buf2_0 Y eco_last_beat_delay
disconnect spare_73_buf4_0 A
connect spare_73_buf4_0 A eco_last_beat_delay
connect spare_73_buf4_0 Y eco_last_beat_d

disconnect spare_73_flop_0 D
connect spare_73_flop_0 D eco_last_beat_d
