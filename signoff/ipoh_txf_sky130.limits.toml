kind = "block"
kit = "sky130hd"
cells = 68000
