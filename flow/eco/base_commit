868f4aa
