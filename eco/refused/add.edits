# refused: 'add' is not a metal edit
net eco_extra
add BUFx2_ASAP7_75t_R eco_buffer
connect eco_buffer A eco_extra
