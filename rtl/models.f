rtl/models/fakeram7_128x64.v
rtl/models/fakeram7_64x256.v
rtl/models/ICGx1_ASAP7_75t_L.v
