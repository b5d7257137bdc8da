import sys

import klayout.db as db


def main():
    path, top, drawn = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        print(f"handoff check: {path} has top cells {tops}, expected {top}")
        return 1
    for name in drawn:
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            print(f"handoff check: {path} has no layout for {name}")
            return 1
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"handoff check: {path}: top cell {top}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
