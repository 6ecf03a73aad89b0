# picture of a placed or routed database's DEF, for runs/ and the README
# usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def PICTURE.png [wires]
import klayout.db as db, klayout.lay as lay, os, sys
plat = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
opt = db.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = [plat + f for f in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]]
cfg.read_lef_with_def = False
wires = len(sys.argv) > 3 and sys.argv[3] == "wires"
cfg.produce_routing = wires
cfg.produce_special_routing = False
cfg.produce_pins = False
cfg.produce_labels = False
cfg.produce_obstructions = True
cfg.produce_cell_outlines = True
view = lay.LayoutView()
view.load_layout(sys.argv[1], opt, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 900, 600)
