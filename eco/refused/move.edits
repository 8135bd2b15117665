# refused: 'move' is not a metal edit
move spare_0_nand2_0 10.0 20.0
