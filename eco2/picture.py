# Layout picture with the spare islands and the ECO's changes marked

import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a stream with the spare islands and changed shapes marked")
    parser.add_argument("gds", type=Path)
    parser.add_argument("picture", type=Path)
    parser.add_argument("--islands", type=Path, help="islands.tsv of the spares")
    parser.add_argument("--changes", type=Path, help="stream of the changed shapes (the mask list's xor.gds)")
    parser.add_argument("--size", type=int, default=1600)
    parser.add_argument("--zoom", type=float, help="show only the changed shapes' extent, with this margin in um")
    args = parser.parse_args()

    # Load the stream and show the whole die
    view = lay.LayoutView()
    view.load_layout(str(args.gds), False)
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    markers = []

    # Mark each island with a frame, the islands with a flip-flop in another colour
    if args.islands:
        rows = list(csv.DictReader(args.islands.open(), delimiter="\t"))
        if not rows:
            sys.exit(f"picture: FAIL {args.islands} lists no island")
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            marker = lay.Marker(view)
            marker.set(db.DBox(x - 20, y - 20, x + 20, y + 20))
            marker.color = 0xffff00 if row["flop"] == "1" else 0x00ffff
            marker.line_width = 3
            marker.frame_color = marker.color
            markers.append(marker)
        print(f"picture: {len(rows)} islands marked")

    # Mark every changed shape with a frame round it
    if args.changes:
        changed = db.Layout()
        changed.read(str(args.changes))
        top = changed.top_cell()
        count = 0
        extent = db.DBox()
        for index in changed.layer_indexes():
            for shape in top.begin_shapes_rec(index).each():
                box = shape.shape().dbbox().transformed(shape.dtrans()).enlarged(6, 6)
                marker = lay.Marker(view)
                marker.set(box)
                marker.color = 0xff00ff
                marker.line_width = 2
                marker.frame_color = 0xff00ff
                markers.append(marker)
                extent += box
                count += 1
        if not count:
            sys.exit(f"picture: FAIL {args.changes} holds no shape")
        print(f"picture: {count} changed shapes marked")
        if args.zoom:
            view.zoom_box(extent.enlarged(args.zoom, args.zoom))

    view.save_image(str(args.picture), args.size, args.size)
    if not args.picture.is_file() or args.picture.stat().st_size == 0:
        sys.exit(f"picture: FAIL no picture in {args.picture}")
    print(f"picture: wrote {args.picture}")


if __name__ == "__main__":
    main()
