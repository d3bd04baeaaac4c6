# Whole-design synthesis for the LFE5U-85F
read_verilog -defer rtl/common/*.v rtl/net/*.v rtl/mem/*.v rtl/ctrl/*.v rtl/build/*.v rtl/search/*.v rtl/core/*.v rtl/top/*.v
hierarchy -top novella_knn_top
synth_ecp5 -top novella_knn_top -nowidelut -json build/synth/work/novella_knn.json
tee -o build/synth/work/utilization.txt stat
