"""Holes in the routed metal of one net that are smaller than the kit's minimum hole area.

The router has no minimum-hole rule for met3 and met4 in the technology LEF, and a net
that turns back on itself round a via pad can enclose a hole smaller than the rule's area
(m4.7, 0.2 um2). Each such hole is printed as one line per rectangle: layer, net,
xmin ymin xmax ymax in um. Run with a Python that has the klayout module.
"""
import argparse
import os
import sys

import klayout.db as db


def parse_limits(text):
    limits = {}
    for item in text.split():
        layer, area = item.split(":")
        limits[layer] = float(area)
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--limits", required=True, help="such as 'met3:0.2 met4:0.2', in um2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    lines = []
    limits = parse_limits(args.limits)
    for name, area in limits.items():
        # routing, special routing and via pads, apart from pins and labels
        index = next((i for i in layout.layer_indexes() if layout.get_info(i).name == name), None)
        if index is None:
            sys.exit("metal_holes: no layer %s in %s" % (name, args.def_file))
        most = area / (dbu * dbu)
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        holes = metal.holes().with_area(0, int(most), False)
        for hole in holes.each():
            nets = set()
            search = hole.bbox().enlarged(1, 1)
            for shape in top.shapes(index).each_touching(search):
                net = shape.property("net")
                if net is not None and db.Region(shape.polygon).interacting(db.Region(hole)).count() > 0:
                    nets.add(net)
            if len(nets) != 1:
                sys.exit("metal_holes: a hole on %s at %s is enclosed by %d nets of the top, not one"
                         % (name, hole.bbox().to_dtype(dbu), len(nets)))
            net = nets.pop()
            for piece in hole.decompose_trapezoids():
                box = piece.bbox()
                if db.Polygon(box).area() != piece.area():
                    sys.exit("metal_holes: a hole on %s at %s is not made of rectangles" % (name, box.to_dtype(dbu)))
                lines.append("%s %s %.4f %.4f %.4f %.4f" % (name, net, box.left * dbu, box.bottom * dbu,
                                                            box.right * dbu, box.top * dbu))
            print("metal_holes: %s hole of %.4f um2 in net %s at %s" % (name, hole.area() * dbu * dbu, net,
                                                                       hole.bbox().to_dtype(dbu)))

    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print("metal_holes: %d rectangles of holes under the minimum area" % len(lines))


if __name__ == "__main__":
    main()
