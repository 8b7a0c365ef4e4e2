/^SIGNAL mdio_oe /d
