name,figure,value
lapwing,cell_area_um2,1.20127e+06
lapwing,core_area_um2,3.41588e+06
lapwing,die_area_um2,6.6049e+06
lapwing,hold_slack_ns,0.109322
lapwing,period_ns,8.474
lapwing,setup_slack_ns,0.426386
