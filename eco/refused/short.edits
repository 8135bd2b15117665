# refused: net spare_1_low has 2 drivers
connect spare_0_inv_0 Y spare_1_low
