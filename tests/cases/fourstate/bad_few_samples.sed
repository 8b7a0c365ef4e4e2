s/^SIGNAL lvds_tx_p\[18\] trunk_tx 5500 /SIGNAL lvds_tx_p[18] trunk_tx 12 /
