s/^DOMAIN trunk_rx .*/DOMAIN trunk_rx -1.000/
