import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="PNG of a placed or routed DEF, read with its LEF views.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
