# Flow settings of the small partition, with its frozen outline
export DIE_AREA = 0 0 1107.675 1107.675
export CORE_AREA = 4.320 7.560 1103.520 1099.980
