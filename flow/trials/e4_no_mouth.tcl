# E with A's pins and shared ties, without the blockage at the mouth of the north opening.
unset place_soft_blockages
