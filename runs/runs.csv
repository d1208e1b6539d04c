run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
hre_slice-place-1,placed,107.9,0.0,-0.5,-,-,4117.8
hre_redirect-place-1,placed,191.3,0.0,3.2,-,-,2348.4
hre_top-place-1,placed,101.0,0.0,31.0,-,-,39069.1
hre_slice-place-2,placed,193.6,0.0,0.6,-,-,4035.5
hre_redirect-place-2,placed,209.4,0.0,-11.2,-,-,2371.2
hre_top-place-2,placed,110.3,0.0,32.0,-,-,38358.0
hre_slice-backend-1,cts,76.4,0.0,9.9,-,-,4378.4
hre_slice-backend-1,grt,48.1,0.0,18.6,0,-,4618.7
hre_redirect-backend-1,cts,134.3,0.0,9.9,-,-,2788.2
hre_redirect-backend-1,grt,83.8,0.0,19.2,0,-,3006.5
hre_slice-backend-2,signoff,108.6,0.0,5.4,-,12,3297.2
hre_slice-backend-3,grt,102.7,0.0,10.0,0,-,4399.3
hre_redirect-backend-2,grt,142.1,0.0,9.9,0,-,2815.5
hre_redirect-backend-2,signoff,132.4,0.0,6.9,0,0,2800.4
hre_top-early-1,grt,-,-,-,79395,-,-
hre_top-early-5,grt,-605.8,-13974.2,-33.5,0,-,38771.8
hre_slice-backend-3,signoff,120.8,0.0,4.2,0,0,3307.4
hre_top-early-6,grt,23.3,0.0,9.8,0,-,38790.7
hre_slice-backend-4,signoff,121.2,0.0,3.9,0,0,3307.1
hre_redirect-backend-3,signoff,120.3,0.0,6.5,0,0,2794.7
hre_top-final-1,signoff,6.4,0.0,-29.3,0,0,1682.9
hre_top-final-2,signoff,74.1,0.0,-1.1,0,4,1612.7
hre_top-final-3,signoff,46.8,0.0,7.1,0,0,1786.3
hre_top-final-4,signoff,13.4,0.0,9.3,0,0,2530.1
hre_slice_eco-final-1,signoff,42.3,0.0,6.7,0,0,3933.3
hre_top_eco-final-1,signoff,13.4,0.0,9.3,0,0,2530.1
hre_slice-make-signoff-1,signoff,95.6,0.0,6.6,0,0,3922.5
hre_redirect-make-signoff-1,signoff,107.7,0.0,5.8,0,0,2831.1
hre_top-make-signoff-1,signoff,6.5,0.0,8.9,0,0,2493.6
hre_slice_eco-make-signoff-1,signoff,42.3,0.0,6.7,0,0,3933.3
hre_slice-make-signoff-2,signoff,95.6,0.0,6.6,0,0,3922.5
hre_redirect-make-signoff-2,signoff,107.7,0.0,5.8,0,0,2831.1
hre_top-make-signoff-2,signoff,5.7,0.0,8.2,0,0,2482.8
hre_slice_eco-make-signoff-2,signoff,42.3,0.0,6.7,0,0,3933.3
hre_top_eco-make-signoff-2,signoff,5.7,0.0,8.2,0,0,2482.8
hre_slice-make-signoff-3,signoff,95.6,0.0,6.6,0,0,3922.5
hre_redirect-make-signoff-3,signoff,107.7,0.0,5.8,0,0,2831.1
hre_top-make-signoff-3,signoff,24.5,0.0,7.0,0,0,2477.5
hre_slice_eco-make-signoff-3,signoff,42.3,0.0,6.7,0,0,3933.3
hre_top_eco-make-signoff-3,signoff,24.5,0.0,7.0,0,0,2477.5
hre_slice-make-signoff-4,signoff,95.6,0.0,6.6,0,0,3922.5
hre_redirect-make-signoff-4,signoff,107.7,0.0,5.8,0,0,2831.1
hre_top-make-signoff-4,signoff,-4.5,-4.5,15.7,0,0,2573.8
hre_slice_eco-make-signoff-4,signoff,42.3,0.0,6.7,0,0,3933.3
hre_top_eco-make-signoff-4,signoff,-4.5,-4.5,15.7,0,0,2573.8
hre_top-eco-c8c14be,routed,-2.8,-2.8,13.5,0,0,43171.3
hre_top-eco-c8c14be,held,12.6,0.0,13.6,0,0,43171.6
hre_top-eco-c8c14be,slack,10.6,0.0,14.9,-,-,-
hre_slice-make-signoff-5,signoff,95.6,0.0,6.6,0,0,3922.5
hre_redirect-make-signoff-5,signoff,107.7,0.0,5.8,0,0,2831.1
hre_top-make-signoff-5,signoff,10.6,0.0,14.9,0,0,2574.1
hre_slice_eco-make-signoff-5,signoff,42.3,0.0,6.7,0,0,3933.3
hre_top_eco-make-signoff-5,signoff,10.6,0.0,14.9,0,0,2574.1
hre_top-lane-trial-r10,cts,-1.6,-1.6,7.6,-,-,43049.6
hre_top-lane-trial-r10,grt,-1.2,-1.2,-1.5,0,-,43169.5
hre_top-lane-trial-ordered,cts,20.6,0.0,24.0,-,-,42953.8
hre_top-lane-trial-block,cts,32.3,0.0,14.1,-,-,43040.4
hre_top-lane-trial-block,grt,19.1,0.0,23.1,0,-,43182.8
hre_top-lane-trial-block60,cts,49.1,0.0,14.1,-,-,43042.1
hre_top-lane-trial-block60,grt,22.3,0.0,22.0,0,-,43179.7
hre_top-lane-trial-block60-grt40,grt,28.4,0.0,22.0,0,-,43179.9
hre_top-lane-trial-block60-grt40,routed,46.9,0.0,11.5,0,0,43179.9
hre_redirect-lane-1,cts,175.4,0.0,9.3,-,-,2835.7
hre_redirect-lane-2,cts,194.0,0.0,14.2,-,-,2955.6
hre_redirect-lane-2,grt,168.1,0.0,10.1,0,-,2993.1
hre_slice-lane-1,signoff,95.6,0.0,6.6,0,0,3922.5
hre_slice_eco-lane-1,signoff,42.3,0.0,6.7,0,0,3933.3
hre_redirect-lane-2,droute-stopped,-,-,-,0,525,2993.1
hre_redirect-lane-3,droute-stopped,-,-,-,0,2932,2875.0
hre_redirect-lane-hub-blockage,droute-stopped,-,-,-,0,7747,-
hre_redirect-delay-cells-1,cts,110.2,0.0,14.4,-,-,2856.9
hre_redirect-delay-cells-1,grt,63.0,0.0,14.3,0,-,2886.0
hre_redirect-delay-cells-1,droute-stopped,-,-,-,0,1434,2886.0
hre_redirect-hub-decode-1,cts,149.4,0.0,13.8,-,-,2859.3
hre_redirect-hub-decode-1,grt,111.1,0.0,15.8,0,-,2891.4
hre_top-hub-decode-trial,cts,65.2,0.0,22.3,-,-,43054.4
hre_top-hub-decode-trial,grt,65.2,0.0,23.4,0,-,43236.0
hre_top-hub-decode-trial,routed,89.6,0.0,11.8,0,0,43236.0
hre_slice-rebuild-crossing,placed,103.9,0.0,12.3,-,-,4475.7
hre_slice-rebuild-crossing,cts,86.0,0.0,15.5,-,-,5008.0
hre_slice-rebuild-crossing,grt,74.8,0.0,16.0,0,-,5017.4
hre_slice-rebuild-crossing,routed,96.8,0.0,6.6,0,0,5017.4
hre_redirect-rebuild-crossing,placed,217.2,0.0,8.7,-,-,2387.2
hre_redirect-rebuild-crossing,cts,149.4,0.0,13.8,-,-,2859.3
hre_redirect-rebuild-crossing,grt,0.8,0.0,13.8,0,-,2903.3
hre_redirect-rebuild-crossing,routed,-2.5,-11.6,10.3,0,0,2903.3
hre_redirect-rebuild-crossing,slew-eco,-2.8,-13.0,10.0,0,0,2903.6
hre_top-rebuild-crossing,placed,55.4,0.0,14.3,-,-,42260.4
hre_top-rebuild-crossing,cts,45.2,0.0,4.5,-,-,43115.8
hre_top-rebuild-crossing,grt,44.9,0.0,16.6,0,-,43258.1
hre_top-rebuild-crossing,routed,65.0,0.0,3.8,0,0,43258.1
hre_top-rebuild-crossing,hold-eco,65.9,0.0,6.5,0,0,43258.7
hre_top-rebuild-crossing,slew-eco,65.9,0.0,6.3,0,0,43258.7
hre_slice-make-signoff-b217db3,signoff,95.6,0.0,6.6,0,0,3922.5
hre_redirect-make-signoff-b217db3,signoff,113.6,0.0,12.5,0,0,2888.5
hre_top-make-signoff-b217db3,signoff,51.9,0.0,10.5,0,0,2674.0
hre_slice_eco-make-signoff-b217db3,signoff,42.3,0.0,6.7,0,0,3933.3
hre_top_eco-make-signoff-b217db3,signoff,51.9,0.0,10.5,0,0,2674.0
