#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ring_map.py  Ring map include and hand-off table from flow/sld.ring
# ----------------------------------------------------------------------------
import argparse
import csv
import io
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

HEADER = ["field", "width", "reset", "kind", "model", "unit", "takes effect"]
KINDS = {"setting", "status"}
NAME = re.compile(r"[a-z][a-z0-9_]*(\{column\})?[a-z0-9_]*$")
MODEL = re.compile(r"(?P<member>[a-z][a-z0-9_]*)(\[(?P<index>\d+|\{column\})\])?$")


class TableError(Exception):
    pass


# ============================================================================
# Table
# ============================================================================
def read_table(path):
    columns = None
    header = None
    fields = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("columns "):
            words = line.split()
            if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
                raise TableError(f"{where}: expected 'columns N'")
            columns = int(words[1])
            continue
        cells = [cell.strip() for cell in line.split("|")]
        if header is None:
            if cells != HEADER:
                raise TableError(f"{where}: header must be {' | '.join(HEADER)}")
            header = cells
            continue
        if len(cells) != len(HEADER):
            raise TableError(f"{where}: {len(cells)} cells, expected {len(HEADER)}")
        name, width, reset, kind, model, unit, effect = cells
        if not NAME.match(name):
            raise TableError(f"{where}: field name '{name}' is not a lower-case identifier")
        if not width.isdigit() or int(width) < 1:
            raise TableError(f"{where}: width '{width}' is not a positive number")
        if not reset.isdigit() or int(reset) >= 1 << int(width):
            raise TableError(f"{where}: reset '{reset}' does not fit in {width} bits")
        if kind not in KINDS:
            raise TableError(f"{where}: kind '{kind}' is not one of {sorted(KINDS)}")
        match = MODEL.match(model)
        if not match:
            raise TableError(f"{where}: model '{model}' is not MEMBER or MEMBER[INDEX]")
        repeated = "{column}" in name
        if repeated != (match["index"] == "{column}"):
            raise TableError(f"{where}: {{column}} must appear in both the field and the model")
        if kind == "status" and (match["member"] != "status" or match["index"] is None
                                 or int(width) != 1 or int(reset) != 0):
            raise TableError(f"{where}: a status field is one bit status[N] with reset 0")
        if not unit or not effect:
            raise TableError(f"{where}: unit and effect must be given")
        fields.append({"name": name, "width": int(width), "reset": int(reset), "kind": kind,
                       "member": match["member"], "index": match["index"], "unit": unit,
                       "effect": effect, "repeated": repeated})

    if header is None or not fields:
        raise TableError(f"{path}: no fields")
    if any(field["repeated"] for field in fields) and columns is None:
        raise TableError(f"{path}: a field repeats per column but 'columns N' is missing")
    names = [field["name"] for field in fields]
    for name in names:
        if names.count(name) > 1:
            raise TableError(f"{path}: field {name} is listed twice")
    status = sorted(int(field["index"]) for field in fields if field["kind"] == "status")
    if not status or status != list(range(len(status))):
        raise TableError(f"{path}: status bits must be status[0] upward without gaps")

    position = 0
    for field in fields:
        field["position"] = position
        position += field["width"] * (columns if field["repeated"] else 1)
    return columns, position, fields


# Every bit of the ring from position 0 at ring_so
def ring_bits(columns, fields):
    for field in fields:
        for column in range(columns) if field["repeated"] else [None]:
            name = field["name"]
            start = field["position"]
            if column is not None:
                name = name.replace("{column}", str(column))
                start += column * field["width"]
            for bit in range(field["width"]):
                yield start + bit, name, bit, field


# ============================================================================
# SystemVerilog include
# ============================================================================
def include_text(table_name, columns, length, fields):
    lines = [
        "// ----------------------------------------------------------------------------",
        "// sld_ring_map.svh  Ring positions of the testbench, generated",
        "// ----------------------------------------------------------------------------",
        f"// Generated by scripts/ring_map.py from {table_name}. Edit the table and run",
        "// python3 scripts/ring_map.py to change it. Included in sld_tb_pkg.",
        "",
        f"localparam int RING_MAP_COLUMNS = {columns};",
        f"localparam int RING_MAP_LENGTH  = {length};",
        "",
    ]
    status = [field for field in fields if field["kind"] == "status"]
    settings = [field for field in fields if field["kind"] == "setting"]

    def slice_of(field, column=None):
        start = field["position"]
        if field["width"] == 1 and column is None:
            return f"image[{start}]"
        if column is None:
            return f"image[{start + field['width'] - 1}:{start}]"
        return f"image[{start} + {field['width']}*{column} +: {field['width']}]"

    def member_of(field, record, column=None):
        if column is None:
            return f"{record}.{field['member']}"
        return f"{record}.{field['member']}[{field['width']}*{column} +: {field['width']}]"

    def loop(body):
        return [f"  for (int column = 0; column < {columns}; column++)", f"    {body}"]

    def assignments(pairs):
        targets = [target for target, _ in pairs]
        pad = max(len(target) for target in targets)
        return [f"  {target:<{pad}} = {source};" for target, source in pairs]

    flags = f"logic [{len(status) - 1}:0]"

    # pack
    lines += [f"function automatic ring_t ring_pack(settings_t values, {flags} status);",
              "  ring_t image;", "  image = '0;"]
    pairs = [(slice_of(field), f"status[{field['index']}]") for field in status]
    pairs += [(slice_of(field), member_of(field, "values")) for field in settings if not field["repeated"]]
    lines += assignments(pairs)
    for field in settings:
        if field["repeated"]:
            lines += loop(f"{slice_of(field, 'column')} = {member_of(field, 'values', 'column')};")
    lines += ["  return image;", "endfunction", ""]

    # unpack
    lines += ["function automatic settings_t ring_unpack(ring_t image);",
              "  settings_t values;", "  values = '0;"]
    pairs = [(member_of(field, "values"), slice_of(field)) for field in settings if not field["repeated"]]
    lines += assignments(pairs)
    for field in settings:
        if field["repeated"]:
            lines += loop(f"{member_of(field, 'values', 'column')} = {slice_of(field, 'column')};")
    lines += ["  return values;", "endfunction", ""]

    # status
    lines += [f"function automatic {flags} ring_status(ring_t image);",
              f"  {flags} status;", "  status = '0;"]
    lines += assignments([(f"status[{field['index']}]", slice_of(field)) for field in status])
    lines += ["  return status;", "endfunction", ""]

    # reset
    lines += ["function automatic ring_t ring_reset_image();", "  ring_t image;", "  image = '0;"]
    pairs = [(slice_of(field), f"{field['width']}'d{field['reset']}") for field in fields if not field["repeated"]]
    lines += assignments(pairs)
    for field in fields:
        if field["repeated"]:
            lines += loop(f"{slice_of(field, 'column')} = {field['width']}'d{field['reset']};")
    lines += ["  return image;", "endfunction", ""]

    # names
    lines += ["function automatic string ring_field_name(int position);"]
    for field in fields:
        start = field["position"]
        width = field["width"]
        end = start + width * (columns if field["repeated"] else 1)
        condition = f"position >= {start} && position < {end}"
        if field["repeated"]:
            name = field["name"].replace("{column}", "%0d")
            text = f'$sformatf("{name}[%0d]", (position - {start}) / {width}, (position - {start}) % {width})'
        elif width == 1:
            text = f'"{field["name"]}"'
        else:
            text = f'$sformatf("{field["name"]}[%0d]", position - {start})'
        lines += [f"  if ({condition})", f"    return {text};"]
    lines += ['  return "outside the ring";', "endfunction"]
    return "\n".join(lines) + "\n"


# ============================================================================
# Hand-off table
# ============================================================================
def csv_text(columns, fields):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["position_from_ring_so", "field", "bit", "width", "reset", "reset_bit",
                     "kind", "unit", "takes_effect"])
    for position, name, bit, field in ring_bits(columns, fields):
        writer.writerow([position, name, bit, field["width"], field["reset"],
                         (field["reset"] >> bit) & 1, field["kind"], field["unit"], field["effect"]])
    return buffer.getvalue()


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Writes the ring map include and hand-off table.")
    parser.add_argument("--table", default="flow/sld.ring")
    parser.add_argument("--include", default="tb/sld_ring_map.svh")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the include is what the table gives, and write nothing")
    parser.add_argument("--csv", help="also write the hand-off ring map to this file")
    arguments = parser.parse_args()

    table = Path(arguments.table)
    include = Path(arguments.include)
    try:
        columns, length, fields = read_table(table if table.is_absolute() else ROOT / table)
    except (OSError, TableError) as error:
        print(f"ring map: FAIL, {error}")
        return 1
    text = include_text(arguments.table, columns, length, fields)
    include_path = include if include.is_absolute() else ROOT / include

    if arguments.check:
        if not include_path.exists():
            print(f"ring map: FAIL, {include} is missing")
            return 1
        if include_path.read_text() != text:
            print(f"ring map: FAIL, {include} is not what {arguments.table} gives, "
                  f"run python3 scripts/ring_map.py")
            return 1
        print(f"ring map: {include} is up to date with {arguments.table}, {length} positions")
    else:
        include_path.write_text(text)
        print(f"ring map: wrote {include}, {length} positions")

    if arguments.csv:
        output = Path(arguments.csv)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(csv_text(columns, fields))
        print(f"ring map: wrote {output}, {length} positions for {columns} columns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
