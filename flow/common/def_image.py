# Layout picture of a placed DEF for the run records
#
# klayout -zz -rd defin=FILE -rd png=FILE -rd lefs=A,B,... -r def_image.py
import os

import pya
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
plat = flow + "/platforms/asap7"
opt = pya.LoadLayoutOptions()
lefdef = opt.lefdef_config
lefdef.lef_files = [plat + "/lef/asap7_tech_1x_201209.lef", plat + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
                    plat + "/lef/asap7sc7p5t_28_L_1x_220121a.lef", plat + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
                    plat + "/lef/fakeram_256x64.lef"] + [name for name in lefs.split(",") if name]
lefdef.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(defin, opt, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 700)
print("wrote", png)
