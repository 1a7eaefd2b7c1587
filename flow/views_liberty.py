"""Liberty model of the block as handed off: the generator's line first, the die as its area, supply pins."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(args.lef).read_text(), re.M)
    if not size:
        sys.exit(f"views_liberty: no SIZE in {args.lef}")
    die_area = float(size.group(1)) * float(size.group(2))

    # write_timing_model gives the sum of the cells' areas, fill included; the macro takes the die
    text, count = re.subn(r"^(\s*area\s*:\s*)\S+\s*;?\s*$", lambda match: f"{match.group(1)}{die_area:.3f};",
                          Path(args.model).read_text(), count=1, flags=re.M)
    if count != 1:
        sys.exit(f"views_liberty: no area in {args.model}")

    # The supply ports come out as signal inputs: they become the supply pins of the LEF
    voltage = re.search(r"^(\s*nom_voltage\s*:\s*(\S+)\s*;\s*)$", text, re.M)
    if not voltage:
        sys.exit(f"views_liberty: no nom_voltage in {args.model}")
    text = text.replace(voltage.group(1), voltage.group(1) + f"\n  voltage_map (VDD, {voltage.group(2)});\n"
                        "  voltage_map (VSS, 0.0);", 1)
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        text, count = re.subn(rf'^(\s*)pin\("{name}"\) \{{\s*direction : input;\s*capacitance : [0.]+;\s*\}}',
                              lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  voltage_name : {name};'
                                            f'\n{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}',
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"views_liberty: no supply port {name} in {args.model}")
    Path(args.output).write_text(f"/* {args.header} */\n" + text)


if __name__ == "__main__":
    main()
