# Same-home skip as a patch of the base slice, on the base database's names.
# Written by eco/make_patch.py from the base and the resynthesized netlists,
# and checked against the latter by simulation; do not edit by hand.

# Pins moved onto patch nets, each with the pin that drives it in the base
set eco_rewire {
  {{u_grant/_3845_} C1 {new eco_s0_entry0_net} {pin {u_grant/_3844_} Y}}
  {{u_grant/_3851_} B2 {new eco_s0_entry1_net} {pin {u_grant/_3850_} Y}}
  {{u_grant/_3861_} B2 {new eco_s0_entry2_net} {pin {u_grant/_3860_} Y}}
  {{u_grant/_3830_} B2 {new eco_s0_entry3_net} {pin {u_grant/_3829_} Y}}
  {{u_grant/_3838_} B2 {new eco_s0_entry4_net} {pin {u_grant/_3837_} Y}}
  {{u_grant/_3890_} B2 {new eco_s0_entry5_net} {pin {u_grant/_3889_} Y}}
  {{u_grant/_3821_} B2 {new eco_s0_entry6_net} {pin {u_grant/_3820_} Y}}
  {{u_grant/_3855_} B2 {new eco_s0_entry7_net} {pin {u_grant/_3854_} Y}}
  {{u_grant/_3838_} A1 {new eco_s0_entry8_net} {pin {u_grant/_3836_} Y}}
  {{u_grant/_3845_} B2 {new eco_s0_entry9_net} {pin {u_grant/_3843_} Y}}
  {{u_grant/_3827_} B2 {new eco_s0_entry10_net} {pin {u_grant/_3826_} Y}}
  {{u_grant/_3864_} B2 {new eco_s0_entry11_net} {pin {u_grant/_3863_} Y}}
  {{u_grant/_3824_} B2 {new eco_s0_entry12_net} {pin {u_grant/_3823_} Y}}
  {{u_grant/_3830_} A1 {new eco_s0_entry13_net} {pin {u_grant/_3828_} Y}}
  {{u_grant/_3887_} B2 {new eco_s0_entry14_net} {pin {u_grant/_3886_} Y}}
  {{u_grant/_3858_} B2 {new eco_s0_entry15_net} {pin {u_grant/_3857_} Y}}
  {{u_grant/_3858_} A1 {new eco_s0_entry16_net} {pin {u_grant/_3856_} Y}}
  {{u_grant/_3910_} C {new eco_s0_park_block_net} {pin {u_grant/_3909_} Y}}
  {{u_grant/_3218_} A1 {new eco_s1_entry17_net} {pin {u_grant/_3216_} Y}}
  {{u_grant/_3511_} A {new eco_s1_entry17_net} {pin {u_grant/_3216_} Y}}
  {{u_grant/_3197_} A1 {new eco_s1_entry18_net} {pin {u_grant/_3195_} Y}}
  {{u_grant/_3492_} A1 {new eco_s1_entry18_net} {pin {u_grant/_3195_} Y}}
  {{u_grant/_3221_} A1 {new eco_s1_entry19_net} {pin {u_grant/_3219_} Y}}
  {{u_grant/_3512_} A {new eco_s1_entry19_net} {pin {u_grant/_3219_} Y}}
  {{u_grant/_3273_} A1 {new eco_s1_entry20_net} {pin {u_grant/_3271_} Y}}
  {{u_grant/_3493_} B2 {new eco_s1_entry20_net} {pin {u_grant/_3271_} Y}}
  {{u_grant/_3266_} A {new eco_s1_entry21_net} {pin {u_grant/_3265_} Y}}
  {{u_grant/_3200_} A1 {new eco_s1_entry22_net} {pin {u_grant/_3198_} Y}}
  {{u_grant/_3505_} B2 {new eco_s1_entry22_net} {pin {u_grant/_3198_} Y}}
  {{u_grant/_3194_} B2 {new eco_s1_entry23_net} {pin {u_grant/_3193_} Y}}
  {{u_grant/_3505_} A1 {new eco_s1_entry23_net} {pin {u_grant/_3193_} Y}}
  {{u_grant/_3276_} A1 {new eco_s1_entry24_net} {pin {u_grant/_3274_} Y}}
  {{u_grant/_3498_} A1 {new eco_s1_entry24_net} {pin {u_grant/_3274_} Y}}
  {{u_grant/_3259_} A {new eco_s1_entry25_net} {pin {u_grant/_3258_} Y}}
  {{u_grant/_3270_} A1 {new eco_s1_entry26_net} {pin {u_grant/_3267_} Y}}
  {{u_grant/_3486_} A {new eco_s1_entry26_net} {pin {u_grant/_3267_} Y}}
  {{u_grant/_3225_} A1 {new eco_s1_entry27_net} {pin {u_grant/_3222_} Y}}
  {{u_grant/_3514_} A1 {new eco_s1_entry27_net} {pin {u_grant/_3222_} Y}}
  {{u_grant/_3253_} A1 {new eco_s1_entry28_net} {pin {u_grant/_3249_} Y}}
  {{u_grant/_3488_} B2 {new eco_s1_entry28_net} {pin {u_grant/_3249_} Y}}
  {{u_grant/_3194_} A1 {new eco_s1_entry29_net} {pin {u_grant/_3192_} Y}}
  {{u_grant/_3497_} A1 {new eco_s1_entry29_net} {pin {u_grant/_3192_} Y}}
  {{u_grant/_3229_} A1 {new eco_s1_entry30_net} {pin {u_grant/_3226_} Y}}
  {{u_grant/_3513_} A1 {new eco_s1_entry30_net} {pin {u_grant/_3226_} Y}}
  {{u_grant/_3261_} A {new eco_s1_entry31_net} {pin {u_grant/_3260_} Y}}
  {{u_grant/_3493_} A1 {new eco_s1_entry31_net} {pin {u_grant/_3260_} Y}}
  {{u_grant/_3257_} A {new eco_s1_entry32_net} {pin {u_grant/_3256_} Y}}
  {{u_grant/_3488_} A1 {new eco_s1_entry32_net} {pin {u_grant/_3256_} Y}}
  {{u_grant/_3200_} B2 {new eco_s1_entry33_net} {pin {u_grant/_3199_} Y}}
  {{u_grant/_3499_} B2 {new eco_s1_entry33_net} {pin {u_grant/_3199_} Y}}
  {{u_grant/_3808_} C {new eco_s1_park_block_net} {pin {u_grant/_3807_} Y}}
  {{u_grant/_3881_} B2 {new eco_s0_walk0_net} {pin {u_grant/_3880_} Y}}
  {{u_grant/_3873_} B2 {new eco_s0_walk1_net} {pin {u_grant/_3872_} Y}}
  {{u_grant/_3878_} A {new eco_s0_walk2_net} {pin {u_grant/_3877_} Y}}
  {{u_grant/_3873_} A1 {new eco_s0_walk3_net} {pin {u_grant/_3871_} Y}}
  {{u_grant/_3881_} A1 {new eco_s0_walk4_net} {pin {u_grant/_3879_} Y}}
  {{u_grant/_3868_} A {new eco_s0_walk5_net} {pin {u_grant/_3867_} Y}}
  {{u_grant/_3876_} A {new eco_s0_walk6_net} {pin {u_grant/_3875_} Y}}
  {{u_grant/_3870_} A {new eco_s0_walk7_net} {pin {u_grant/_3869_} Y}}
  {{u_grant/_3246_} B2 {new eco_s1_walk0_net} {pin {u_grant/_3245_} Y}}
  {{u_grant/_3241_} A {new eco_s1_walk1_net} {pin {u_grant/_3240_} Y}}
  {{u_grant/_3238_} B2 {new eco_s1_walk2_net} {pin {u_grant/_3237_} Y}}
  {{u_grant/_3238_} A1 {new eco_s1_walk3_net} {pin {u_grant/_3236_} Y}}
  {{u_grant/_3246_} A1 {new eco_s1_walk4_net} {pin {u_grant/_3244_} Y}}
  {{u_grant/_3243_} A {new eco_s1_walk5_net} {pin {u_grant/_3242_} Y}}
  {{u_grant/_3233_} A {new eco_s1_walk6_net} {pin {u_grant/_3232_} Y}}
  {{u_grant/_3235_} A {new eco_s1_walk7_net} {pin {u_grant/_3234_} Y}}
  {{u_cfg/_3589_} B {new eco_store_ok_net} {pin {u_cfg/_3588_} Y}}
  {{u_cfg/_3590_} A2 {new eco_store_ok_net} {pin {u_cfg/_3588_} Y}}
  {{u_cfg/_3595_} B {new eco_store_ok_net} {pin {u_cfg/_3588_} Y}}
  {{u_cfg/_3596_} A2 {new eco_store_ok_net} {pin {u_cfg/_3588_} Y}}
  {{u_cfg/bus_rdata[4]$_SDFF_PP0_} D {new eco_status_bit_net} {pin {u_cfg/_3392_} Y}}
}

# New cells: name, master, the instance that they are placed beside, pins
set eco_cells {
  {{eco_s0_same0} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_0644_}
    {A {pin {u_grant/u_hash_p0m0/_0644_} Y} B {pin {u_grant/u_hash_p0m1/_0644_} Y} Y {new eco_s0_same0_net}}}
  {{eco_s0_same1} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_0723_}
    {A {pin {u_grant/u_hash_p0m0/_0723_} Y} B {pin {u_grant/u_hash_p0m1/_0723_} Y} Y {new eco_s0_same1_net}}}
  {{eco_s0_same2} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_0802_}
    {A {pin {u_grant/u_hash_p0m0/_0802_} Y} B {pin {u_grant/u_hash_p0m1/_0802_} Y} Y {new eco_s0_same2_net}}}
  {{eco_s0_same3} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_0881_}
    {A {pin {u_grant/u_hash_p0m0/_0881_} Y} B {pin {u_grant/u_hash_p0m1/_0881_} Y} Y {new eco_s0_same3_net}}}
  {{eco_s0_same4} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_0960_}
    {A {pin {u_grant/u_hash_p0m0/_0960_} Y} B {pin {u_grant/u_hash_p0m1/_0960_} Y} Y {new eco_s0_same4_net}}}
  {{eco_s0_same5} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_1039_}
    {A {pin {u_grant/u_hash_p0m0/_1039_} Y} B {pin {u_grant/u_hash_p0m1/_1039_} Y} Y {new eco_s0_same5_net}}}
  {{eco_s0_same6} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p0m0/_1118_}
    {A {pin {u_grant/u_hash_p0m0/_1118_} Y} B {pin {u_grant/u_hash_p0m1/_1118_} Y} Y {new eco_s0_same6_net}}}
  {{eco_s0_same_low} AND4x1_ASAP7_75t_L {u_grant/g0_valid$_SDFF_PN0_}
    {A {new eco_s0_same0_net} B {new eco_s0_same1_net} C {new eco_s0_same2_net} D {new eco_s0_same3_net} Y {new eco_s0_same_low_net}}}
  {{eco_s0_same_high} AND4x1_ASAP7_75t_L {u_grant/_5770_}
    {A {new eco_s0_same4_net} B {new eco_s0_same5_net} C {new eco_s0_same6_net} D {pin {u_grant/_5770_} Y} Y {new eco_s0_same_high_net}}}
  {{eco_s0_same_home} AND2x2_ASAP7_75t_L {u_grant/g0_valid$_SDFF_PN0_}
    {A {new eco_s0_same_low_net} B {new eco_s0_same_high_net} Y {new eco_s0_same_home_d_net}}}
  {{u_grant/g0_same_home$_DFF_P_} SDFHx1_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {D {new eco_s0_same_home_d_net} QN {new eco_s0_same_home_n_net}}}
  {{eco_s0_noskip} OR2x2_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {pin {u_cfg/skip_same_home$_SDFFE_PN0P_} QN} B {new eco_s0_same_home_n_net} Y {new eco_s0_noskip_net}}}
  {{eco_s0_skip} NOR2x2_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {pin {u_cfg/skip_same_home$_SDFFE_PN0P_} QN} B {new eco_s0_same_home_n_net} Y {new eco_s0_skip_net}}}
  {{eco_s0_entry0} AND2x2_ASAP7_75t_L {u_grant/_3844_}
    {A {pin {u_grant/_3844_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry0_net}}}
  {{eco_s0_entry1} AND2x2_ASAP7_75t_L {u_grant/_3850_}
    {A {pin {u_grant/_3850_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry1_net}}}
  {{eco_s0_entry2} AND2x2_ASAP7_75t_L {u_grant/_3860_}
    {A {pin {u_grant/_3860_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry2_net}}}
  {{eco_s0_entry3} AND2x2_ASAP7_75t_L {u_grant/_3829_}
    {A {pin {u_grant/_3829_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry3_net}}}
  {{eco_s0_entry4} AND2x2_ASAP7_75t_L {u_grant/_3837_}
    {A {pin {u_grant/_3837_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry4_net}}}
  {{eco_s0_entry5} AND2x2_ASAP7_75t_L {u_grant/_3889_}
    {A {pin {u_grant/_3889_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry5_net}}}
  {{eco_s0_entry6} AND2x2_ASAP7_75t_L {u_grant/_3820_}
    {A {pin {u_grant/_3820_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry6_net}}}
  {{eco_s0_entry7} AND2x2_ASAP7_75t_L {u_grant/_3854_}
    {A {pin {u_grant/_3854_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry7_net}}}
  {{eco_s0_entry8} AND2x2_ASAP7_75t_L {u_grant/_3836_}
    {A {pin {u_grant/_3836_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry8_net}}}
  {{eco_s0_entry9} AND2x2_ASAP7_75t_L {u_grant/_3843_}
    {A {pin {u_grant/_3843_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry9_net}}}
  {{eco_s0_entry10} AND2x2_ASAP7_75t_L {u_grant/_3826_}
    {A {pin {u_grant/_3826_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry10_net}}}
  {{eco_s0_entry11} AND2x2_ASAP7_75t_L {u_grant/_3863_}
    {A {pin {u_grant/_3863_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry11_net}}}
  {{eco_s0_entry12} AND2x2_ASAP7_75t_L {u_grant/_3823_}
    {A {pin {u_grant/_3823_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry12_net}}}
  {{eco_s0_entry13} AND2x2_ASAP7_75t_L {u_grant/_3828_}
    {A {pin {u_grant/_3828_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry13_net}}}
  {{eco_s0_entry14} AND2x2_ASAP7_75t_L {u_grant/_3886_}
    {A {pin {u_grant/_3886_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry14_net}}}
  {{eco_s0_entry15} AND2x2_ASAP7_75t_L {u_grant/_3857_}
    {A {pin {u_grant/_3857_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry15_net}}}
  {{eco_s0_entry16} AND2x2_ASAP7_75t_L {u_grant/_3856_}
    {A {pin {u_grant/_3856_} Y} B {new eco_s0_noskip_net} Y {new eco_s0_entry16_net}}}
  {{eco_s0_walk0} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[0]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1339_} Y} B {pin {u_grant/g0_walk[0]$_SDFF_PN0_} QN} Y {new eco_s0_walk0_net}}}
  {{eco_s0_walk1} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[1]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1338_} Y} B {pin {u_grant/g0_walk[1]$_SDFF_PN0_} QN} Y {new eco_s0_walk1_net}}}
  {{eco_s0_walk2} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[2]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1337_} Y} B {pin {u_grant/g0_walk[2]$_SDFF_PN0_} QN} Y {new eco_s0_walk2_net}}}
  {{eco_s0_walk3} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[3]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1336_} Y} B {pin {u_grant/g0_walk[3]$_SDFF_PN0_} QN} Y {new eco_s0_walk3_net}}}
  {{eco_s0_walk4} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[4]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1333_} Y} B {pin {u_grant/g0_walk[4]$_SDFF_PN0_} QN} Y {new eco_s0_walk4_net}}}
  {{eco_s0_walk5} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[5]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1331_} Y} B {pin {u_grant/g0_walk[5]$_SDFF_PN0_} QN} Y {new eco_s0_walk5_net}}}
  {{eco_s0_walk6} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[6]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_1329_} Y} B {pin {u_grant/g0_walk[6]$_SDFF_PN0_} QN} Y {new eco_s0_walk6_net}}}
  {{eco_s0_walk7} AOI21x1_ASAP7_75t_L {u_grant/g0_walk[7]$_SDFF_PN0_}
    {A1 {new eco_s0_skip_net} A2 {pin {u_walker/_2204_} Y} B {pin {u_grant/g0_walk[7]$_SDFF_PN0_} QN} Y {new eco_s0_walk7_net}}}
  {{eco_s0_park} OR2x2_ASAP7_75t_L {u_grant/_3909_}
    {A {pin {u_grant/_3909_} Y} B {new eco_s0_skip_net} Y {new eco_s0_park_block_net}}}
  {{eco_s1_same0} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_0644_}
    {A {pin {u_grant/u_hash_p1m0/_0644_} Y} B {pin {u_grant/u_hash_p1m1/_0644_} Y} Y {new eco_s1_same0_net}}}
  {{eco_s1_same1} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_0723_}
    {A {pin {u_grant/u_hash_p1m0/_0723_} Y} B {pin {u_grant/u_hash_p1m1/_0723_} Y} Y {new eco_s1_same1_net}}}
  {{eco_s1_same2} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_0802_}
    {A {pin {u_grant/u_hash_p1m0/_0802_} Y} B {pin {u_grant/u_hash_p1m1/_0802_} Y} Y {new eco_s1_same2_net}}}
  {{eco_s1_same3} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_0881_}
    {A {pin {u_grant/u_hash_p1m0/_0881_} Y} B {pin {u_grant/u_hash_p1m1/_0881_} Y} Y {new eco_s1_same3_net}}}
  {{eco_s1_same4} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_0960_}
    {A {pin {u_grant/u_hash_p1m0/_0960_} Y} B {pin {u_grant/u_hash_p1m1/_0960_} Y} Y {new eco_s1_same4_net}}}
  {{eco_s1_same5} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_1039_}
    {A {pin {u_grant/u_hash_p1m0/_1039_} Y} B {pin {u_grant/u_hash_p1m1/_1039_} Y} Y {new eco_s1_same5_net}}}
  {{eco_s1_same6} XNOR2x1_ASAP7_75t_L {u_grant/u_hash_p1m0/_1118_}
    {A {pin {u_grant/u_hash_p1m0/_1118_} Y} B {pin {u_grant/u_hash_p1m1/_1118_} Y} Y {new eco_s1_same6_net}}}
  {{eco_s1_same_low} AND4x1_ASAP7_75t_L {u_grant/g1_valid$_SDFF_PN0_}
    {A {new eco_s1_same0_net} B {new eco_s1_same1_net} C {new eco_s1_same2_net} D {new eco_s1_same3_net} Y {new eco_s1_same_low_net}}}
  {{eco_s1_same_high} AND4x1_ASAP7_75t_L {u_grant/_5794_}
    {A {new eco_s1_same4_net} B {new eco_s1_same5_net} C {new eco_s1_same6_net} D {pin {u_grant/_5794_} Y} Y {new eco_s1_same_high_net}}}
  {{eco_s1_same_home} AND2x2_ASAP7_75t_L {u_grant/g1_valid$_SDFF_PN0_}
    {A {new eco_s1_same_low_net} B {new eco_s1_same_high_net} Y {new eco_s1_same_home_d_net}}}
  {{u_grant/g1_same_home$_DFF_P_} SDFHx1_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {D {new eco_s1_same_home_d_net} QN {new eco_s1_same_home_n_net}}}
  {{eco_s1_noskip} OR2x2_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {pin {u_cfg/skip_same_home$_SDFFE_PN0P_} QN} B {new eco_s1_same_home_n_net} Y {new eco_s1_noskip_net}}}
  {{eco_s1_skip} NOR2x2_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {pin {u_cfg/skip_same_home$_SDFFE_PN0P_} QN} B {new eco_s1_same_home_n_net} Y {new eco_s1_skip_net}}}
  {{eco_s1_entry17} AND2x2_ASAP7_75t_L {u_grant/_3216_}
    {A {pin {u_grant/_3216_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry17_net}}}
  {{eco_s1_entry18} AND2x2_ASAP7_75t_L {u_grant/_3195_}
    {A {pin {u_grant/_3195_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry18_net}}}
  {{eco_s1_entry19} AND2x2_ASAP7_75t_L {u_grant/_3219_}
    {A {pin {u_grant/_3219_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry19_net}}}
  {{eco_s1_entry20} AND2x2_ASAP7_75t_L {u_grant/_3271_}
    {A {pin {u_grant/_3271_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry20_net}}}
  {{eco_s1_entry21} AND2x2_ASAP7_75t_L {u_grant/_3265_}
    {A {pin {u_grant/_3265_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry21_net}}}
  {{eco_s1_entry22} AND2x2_ASAP7_75t_L {u_grant/_3198_}
    {A {pin {u_grant/_3198_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry22_net}}}
  {{eco_s1_entry23} AND2x2_ASAP7_75t_L {u_grant/_3193_}
    {A {pin {u_grant/_3193_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry23_net}}}
  {{eco_s1_entry24} AND2x2_ASAP7_75t_L {u_grant/_3274_}
    {A {pin {u_grant/_3274_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry24_net}}}
  {{eco_s1_entry25} AND2x2_ASAP7_75t_L {u_grant/_3258_}
    {A {pin {u_grant/_3258_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry25_net}}}
  {{eco_s1_entry26} AND2x2_ASAP7_75t_L {u_grant/_3267_}
    {A {pin {u_grant/_3267_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry26_net}}}
  {{eco_s1_entry27} AND2x2_ASAP7_75t_L {u_grant/_3222_}
    {A {pin {u_grant/_3222_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry27_net}}}
  {{eco_s1_entry28} AND2x2_ASAP7_75t_L {u_grant/_3249_}
    {A {pin {u_grant/_3249_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry28_net}}}
  {{eco_s1_entry29} AND2x2_ASAP7_75t_L {u_grant/_3192_}
    {A {pin {u_grant/_3192_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry29_net}}}
  {{eco_s1_entry30} AND2x2_ASAP7_75t_L {u_grant/_3226_}
    {A {pin {u_grant/_3226_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry30_net}}}
  {{eco_s1_entry31} AND2x2_ASAP7_75t_L {u_grant/_3260_}
    {A {pin {u_grant/_3260_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry31_net}}}
  {{eco_s1_entry32} AND2x2_ASAP7_75t_L {u_grant/_3256_}
    {A {pin {u_grant/_3256_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry32_net}}}
  {{eco_s1_entry33} AND2x2_ASAP7_75t_L {u_grant/_3199_}
    {A {pin {u_grant/_3199_} Y} B {new eco_s1_noskip_net} Y {new eco_s1_entry33_net}}}
  {{eco_s1_walk0} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[0]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1339_} Y} B {pin {u_grant/g1_walk[0]$_SDFF_PN0_} QN} Y {new eco_s1_walk0_net}}}
  {{eco_s1_walk1} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[1]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1338_} Y} B {pin {u_grant/g1_walk[1]$_SDFF_PN0_} QN} Y {new eco_s1_walk1_net}}}
  {{eco_s1_walk2} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[2]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1337_} Y} B {pin {u_grant/g1_walk[2]$_SDFF_PN0_} QN} Y {new eco_s1_walk2_net}}}
  {{eco_s1_walk3} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[3]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1336_} Y} B {pin {u_grant/g1_walk[3]$_SDFF_PN0_} QN} Y {new eco_s1_walk3_net}}}
  {{eco_s1_walk4} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[4]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1333_} Y} B {pin {u_grant/g1_walk[4]$_SDFF_PN0_} QN} Y {new eco_s1_walk4_net}}}
  {{eco_s1_walk5} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[5]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1331_} Y} B {pin {u_grant/g1_walk[5]$_SDFF_PN0_} QN} Y {new eco_s1_walk5_net}}}
  {{eco_s1_walk6} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[6]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_1329_} Y} B {pin {u_grant/g1_walk[6]$_SDFF_PN0_} QN} Y {new eco_s1_walk6_net}}}
  {{eco_s1_walk7} AOI21x1_ASAP7_75t_L {u_grant/g1_walk[7]$_SDFF_PN0_}
    {A1 {new eco_s1_skip_net} A2 {pin {u_walker/_2204_} Y} B {pin {u_grant/g1_walk[7]$_SDFF_PN0_} QN} Y {new eco_s1_walk7_net}}}
  {{eco_s1_park} OR2x2_ASAP7_75t_L {u_grant/_3807_}
    {A {pin {u_grant/_3807_} Y} B {new eco_s1_skip_net} Y {new eco_s1_park_block_net}}}
  {{eco_walk_idle} INVx1_ASAP7_75t_L {u_walker/_1114_}
    {A {pin {u_walker/_1114_} Y} Y {new eco_walk_idle_net}}}
  {{eco_locked} NAND2x1_ASAP7_75t_L {transition$_SDFF_PN0_}
    {A {pin {transition$_SDFF_PN0_} QN} B {new eco_walk_idle_net} Y {new eco_locked_net}}}
  {{eco_change} XOR2x1_ASAP7_75t_L {u_cfg/wdata[1]$_DFFE_PP_}
    {A {pin {u_cfg/wdata[1]$_DFFE_PP_} QN} B {pin {u_cfg/skip_same_home$_SDFFE_PN0P_} QN} Y {new eco_change_net}}}
  {{eco_allowed} NAND3x1_ASAP7_75t_L {u_cfg/_3588_}
    {A {pin {u_cfg/_3588_} Y} B {new eco_change_net} C {new eco_locked_net} Y {new eco_allowed_net}}}
  {{eco_store} AND2x2_ASAP7_75t_L {u_cfg/_3588_}
    {A {pin {u_cfg/_3588_} Y} B {new eco_allowed_net} Y {new eco_store_ok_net}}}
  {{eco_refused} INVx1_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {new eco_allowed_net} Y {new eco_refused_net}}}
  {{eco_clear_bit} INVx1_ASAP7_75t_L {u_cfg/wdata[4]$_DFFE_PP_}
    {A {pin {u_cfg/wdata[4]$_DFFE_PP_} QN} Y {new eco_clear_bit_net}}}
  {{eco_clear} AND5x1_ASAP7_75t_L {u_cfg/_2660_}
    {A {new eco_clear_bit_net} B {pin {u_cfg/_2660_} Y} C {pin {u_cfg/_2664_} Y} D {pin {u_cfg/_2667_} Y} E {pin {u_cfg/_2777_} Y} Y {new eco_clear_net}}}
  {{eco_keep} NOR2x1_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {new eco_skip_error_n_net} B {new eco_clear_net} Y {new eco_keep_net}}}
  {{eco_next} OA21x2_ASAP7_75t_L {u_reset/_3_}
    {A1 {new eco_refused_net} A2 {new eco_keep_net} B {pin {u_reset/_3_} Y} Y {new eco_skip_error_d_net}}}
  {{u_cfg/skip_error_flag$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {D {new eco_skip_error_d_net} QN {new eco_skip_error_n_net}}}
  {{eco_skip_error} INVx1_ASAP7_75t_L {u_cfg/skip_same_home$_SDFFE_PN0P_}
    {A {new eco_skip_error_n_net} Y {new eco_skip_error_net}}}
  {{eco_status_select} AND5x1_ASAP7_75t_L {u_cfg/_2660_}
    {A {pin {u_cfg/_2660_} Y} B {pin {u_cfg/_2667_} Y} C {pin {u_cfg/_2777_} Y} D {pin {u_cfg/write$_SDFF_PN0_} QN} E {new eco_skip_error_net} Y {new eco_status_select_net}}}
  {{eco_status} AO21x1_ASAP7_75t_L {u_reset/_3_}
    {A1 {new eco_status_select_net} A2 {pin {u_reset/_3_} Y} B {pin {u_cfg/_3392_} Y} Y {new eco_status_bit_net}}}
}

# New flops, each on the clock leaf and in the scan chain of the flop it follows
set eco_flops {
  {{u_cfg/skip_error_flag$_SDFFE_PN0P_} {u_cfg/skip_same_home$_SDFFE_PN0P_}}
  {{u_grant/g0_same_home$_DFF_P_} {u_grant/g0_own$_DFF_P_}}
  {{u_grant/g1_same_home$_DFF_P_} {u_grant/g1_own$_DFF_P_}}
}
