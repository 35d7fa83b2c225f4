# ----------------------------------------------------------------------------
# release_1_2.sha256  Views of release 1.2 that release 1.3 keeps
# ----------------------------------------------------------------------------
bf0ae02998bd50fdf9f78c645c9b02c87c5800ebe4016de5af5d3d92dac2ba70  build/flow/final.gds
73e41a19a158bdeddbca7fb12993f2d648a3f03e350db65e0eb1a55f12367afb  build/eco/handoff/sld.lef
9cf9970c746fc4c121a4d0d63f2f6a1d556651ebd57605ac802c4b4b73571a3e  build/eco/handoff/sld_pins.csv
