# revision 1: ERROR.NO_SELECTION and ID revision 1, with the spares of cluster 63 beside the
# register interface and spare_revision_0

# ID bit 12 from the tie high beside u_bit_0
disconnect _57910_ A
connect _57910_ A spare_revision_0_high

net eco_low_address
net eco_error_address_n
net eco_error_address
net eco_write
net eco_clear_data
net eco_clear_n
net eco_hold_n
net eco_no_selection_d
net eco_error_read
net eco_read_data_1

# hit_error = req_addr 3: bits 1:0 from the inverted address flops, bits 9:2 from _17259_
disconnect spare_63_nor2_0 A
disconnect spare_63_nor2_0 B
connect spare_63_nor2_0 A net4139
connect spare_63_nor2_0 B net4135
connect spare_63_nor2_0 Y eco_low_address

disconnect spare_63_nand2_0 A
disconnect spare_63_nand2_0 B
connect spare_63_nand2_0 A eco_low_address
connect spare_63_nand2_0 B _17259_
connect spare_63_nand2_0 Y eco_error_address_n

# selection_clear = request & write & strobe 0 & wdata 1 & hit_error, out of reset
# _17272_ is rst | !req_write | !request_pulse, _00095_ is !req_strb[0], _03031_ is !req_wdata[1].
# The OAI22 with both pairs equal serves as a NOR2.
disconnect spare_63_nor2_1 A
disconnect spare_63_nor2_1 B
connect spare_63_nor2_1 A _17272_
connect spare_63_nor2_1 B _00095_
connect spare_63_nor2_1 Y eco_write

disconnect spare_63_oai22_0 A1
disconnect spare_63_oai22_0 A2
disconnect spare_63_oai22_0 B1
disconnect spare_63_oai22_0 B2
connect spare_63_oai22_0 A1 _03031_
connect spare_63_oai22_0 A2 eco_error_address_n
connect spare_63_oai22_0 B1 _03031_
connect spare_63_oai22_0 B2 eco_error_address_n
connect spare_63_oai22_0 Y eco_clear_data

disconnect spare_63_nand2_1 A
disconnect spare_63_nand2_1 B
connect spare_63_nand2_1 A eco_write
connect spare_63_nand2_1 B eco_clear_data
connect spare_63_nand2_1 Y eco_clear_n

# The flop keeps the inverse, so that its QN gives NO_SELECTION:
# D = rst | !((in_valid & !select_valid) | (no_selection & !selection_clear)).
# net4347 is in_valid after its input buffer, _02351_ is !select_valid.
disconnect spare_63_aoi22_0 A1
disconnect spare_63_aoi22_0 A2
disconnect spare_63_aoi22_0 B1
disconnect spare_63_aoi22_0 B2
connect spare_63_aoi22_0 A1 net4347
connect spare_63_aoi22_0 A2 _02351_
connect spare_63_aoi22_0 B1 scan_chain_3_401
connect spare_63_aoi22_0 B2 eco_clear_n
connect spare_63_aoi22_0 Y eco_hold_n

disconnect spare_63_or2_0 A
disconnect spare_63_or2_0 B
connect spare_63_or2_0 A reset_net_level04532
connect spare_63_or2_0 B eco_hold_n
connect spare_63_or2_0 Y eco_no_selection_d

# the scan chain stays on the flop's QN
disconnect spare_63_flop_0 D
connect spare_63_flop_0 D eco_no_selection_d

# read term into rsp_rdata[1]: _43621_ is a read of a mapped core register out of reset, and
# the AO22 with both B inputs on the old data term serves as an AO21
disconnect spare_63_inv_0 A
connect spare_63_inv_0 A eco_error_address_n
connect spare_63_inv_0 Y eco_error_address

disconnect spare_63_and2_0 A
disconnect spare_63_and2_0 B
connect spare_63_and2_0 A _43621_
connect spare_63_and2_0 B scan_chain_3_401
connect spare_63_and2_0 Y eco_error_read

disconnect spare_63_ao22_0 A1
disconnect spare_63_ao22_0 A2
disconnect spare_63_ao22_0 B1
disconnect spare_63_ao22_0 B2
connect spare_63_ao22_0 A1 eco_error_read
connect spare_63_ao22_0 A2 eco_error_address
connect spare_63_ao22_0 B1 _43755_
connect spare_63_ao22_0 B2 _43755_
connect spare_63_ao22_0 Y eco_read_data_1

disconnect rsp_rdata\[1\]$_SDFF_PN0_ D
connect rsp_rdata\[1\]$_SDFF_PN0_ D eco_read_data_1
