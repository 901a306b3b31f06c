import os
import subprocess
import sys
import tempfile

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DATABASE.odb PICTURE.png")
database, picture = (os.path.abspath(name) for name in sys.argv[1:])
if not os.path.exists(database):
    sys.exit(f"LAYOUT PICTURE FAIL: {database} is missing")

work = tempfile.mkdtemp(prefix="layout_picture_")
definition = os.path.join(work, "layout.def")

# DEF FROM THE DATABASE
script = os.path.join(work, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {definition}\n")
subprocess.run(["openroad", "-no_splash", "-exit", script], check=True, capture_output=True)

# PICTURE IN KLAYOUT
render = os.path.join(work, "render.py")
kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef"]
with open(render, "w") as handle:
    handle.write(f"""import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = {[kit + name for name in lefs]!r}
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout({definition!r}, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image({picture!r}, 640, 640)
""")
subprocess.run(["klayout", "-zz", "-r", render], check=True, capture_output=True)
if not os.path.exists(picture):
    sys.exit(f"LAYOUT PICTURE FAIL: klayout wrote no {picture}")
print(f"wrote {picture}")
