set_cmd_units -time ns -capacitance fF -resistance kohm
