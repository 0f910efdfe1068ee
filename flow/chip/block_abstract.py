"""Floorplan abstract of udb_block"""

import re
import sys
from pathlib import Path

# Read the ports from the RTL
rtl, width, height, folder = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), Path(sys.argv[4])
ports = []
buses = []
pattern = r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)"
for direction, msb, name in re.findall(pattern, Path(rtl).read_text(), re.M):
    bits = [f"{name}[{bit}]" for bit in range(int(msb) + 1)] if msb else [name]
    buses.append((direction, name, int(msb) + 1 if msb else 0))
    ports += [(direction, bit) for bit in bits]
west = [port for port in ports if port[1].startswith("lsb_")]
east = [port for port in ports if port[1].startswith("msb_")]
south = [port for port in ports if port not in west + east]


def pin(direction, name, layer, box):
    return [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
            f"      LAYER {layer} ;", "        RECT %.3f %.3f %.3f %.3f ;" % box, "    END", f"  END {name}"]


# Write the LEF
# Channel pins on the south edge, chain pins on the west and east edges,
# supply straps on TopMetal1 and Metal1 to Metal4 taken by the block.
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO udb_block", "  CLASS BLOCK ;",
       "  ORIGIN 0 0 ;", f"  SIZE {width:.2f} BY {height:.2f} ;", "  SYMMETRY X Y R90 ;"]
step = round((width - 40) / len(south) / 0.48) * 0.48
for index, (direction, name) in enumerate(south):
    x = 20 + index * step
    lef += pin(direction, name, "Metal2", (x, 0, x + 0.2, 0.8))
for edge_x, group in ((0.0, west), (width - 0.8, east)):
    for index, (direction, name) in enumerate(group):
        y = 20 + index * 2.52
        lef += pin(direction, name, "Metal3", (edge_x, y, edge_x + 0.8, y + 0.2))
for net, use, offset in (("VDD", "POWER", 20), ("VSS", "GROUND", 60)):
    lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    x = offset
    while x + 10 < width:
        lef += ["      LAYER TopMetal1 ;", f"        RECT {x:.2f} 5.00 {x + 10:.2f} {height - 5:.2f} ;"]
        x += 80
    lef += ["    END", f"  END {net}"]
lef += ["  OBS"]
for layer in range(1, 5):
    lef += [f"    LAYER Metal{layer} ;", f"      RECT 0 0 {width:.2f} {height:.2f} ;"]
lef += ["  END", "END udb_block", "END LIBRARY"]
folder.mkdir(parents=True, exist_ok=True)
(folder / "udb_block.lef").write_text("\n".join(lef) + "\n")

# Write the Liberty views
# Pins and directions only, so paths into and out of the block stay untimed.
for corner, volts, degrees in (("slow", 1.08, 125), ("typ", 1.2, 25), ("fast", 1.32, -40)):
    lib = ["library (udb_block) {", "  delay_model : table_lookup ;", '  time_unit : "1ns" ;',
           '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', "  capacitive_load_unit (1,pf) ;",
           '  pulling_resistance_unit : "1kohm" ;', f"  nom_voltage : {volts} ;", f"  nom_temperature : {degrees} ;",
           "  nom_process : 1 ;", "  cell (udb_block) {", f"    area : {width * height:.1f} ;",
           "    is_macro_cell : true ;"]
    for width_bits in sorted({bits for _, _, bits in buses if bits}):
        lib[1:1] = [f"  type (bus_{width_bits}) {{", "    base_type : array ;", "    data_type : bit ;",
                    f"    bit_width : {width_bits} ;", f"    bit_from : {width_bits - 1} ;", "    bit_to : 0 ;",
                    "    downto : true ;", "  }"]
    for direction, name, bits in buses:
        lib += [f"    bus ({name}) {{", f"      bus_type : bus_{bits} ;"] if bits else [f"    pin ({name}) {{"]
        lib += [f"      direction : {direction} ;"]
        lib += ["      capacitance : 0.005 ;"] if direction == "input" else []
        lib += ["      clock : true ;"] if name == "clk" else []
        lib += ["    }"]
    lib += ["  }", "}"]
    (folder / f"udb_block_{corner}.lib").write_text("\n".join(lib) + "\n")
print(f"block_abstract: {len(ports)} pins on a {width:.2f} x {height:.2f} um outline in {folder}")
