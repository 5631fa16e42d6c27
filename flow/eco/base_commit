9913f7c
