# refused: spare_0_inv_0/A is on spare_0_low, disconnect it first
connect spare_0_inv_0 A spare_1_low
