name,figure,value
neuron_core,cell_area_um2,6767.42
neuron_core,core_area_um2,25506.6
neuron_core,die_area_um2,26298
neuron_core,hold_slack_ns,0.009368
neuron_core,period_ns,0.68
neuron_core,power_mw,134.481
neuron_core,setup_slack_ns,0.015785
neuron_core,wire_length_um,454951
