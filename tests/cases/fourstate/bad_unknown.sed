s/^SIGNAL usb_oe_n usb 5500 0 -1.000$/SIGNAL usb_oe_n usb 5500 3 4120.137/
