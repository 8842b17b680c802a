import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", default="OUTLINE M4 M5 M6 M7 M8 M9",
                        help="layers to draw, lowest first")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # KLayout takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_regions = True
    config.region_layer = "REGIONS"
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    # CELLS PALE, METALS BY COLOUR
    # Cells show as their outlines, so a placement reads at a glance. The
    # lower metals are left out unless asked for, because every cell's M1
    # would cover the picture.
    palette = {
        "OUTLINE": 0x9fc5e8, "M1": 0x4060ff, "M2": 0xff4040, "M3": 0x40b040,
        "M4": 0xd0a000, "M5": 0xa040d0, "M6": 0x00a0a0, "M7": 0xff8000,
        "M8": 0x8080ff, "M9": 0x804040,
    }
    colours = {name: palette[name] for name in args.layers.split()}
    layout = view.active_cellview().layout()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        base, _, purpose = info.name.partition(".")
        if base not in colours or purpose in ("LABEL", "BLK"):
            continue
        source = f"{info.layer}/{info.datatype}@1"
        if base == "OUTLINE":
            # The die outline stays a frame, the cells inside it are filled
            die = lay.LayerPropertiesNode()
            die.source = f"{source} #0..0"
            die.frame_color = 0x606060
            die.transparent = True
            view.insert_layer(view.end_layers(), die)
            source = f"{source} #1..*"
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colours[base]
        node.frame_color = colours[base]
        node.dither_pattern = 0 if base == "OUTLINE" else 1
        view.insert_layer(view.end_layers(), node)
    view.update_content()

    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width()) if box.width() > 0 else args.width
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
