a15c3e71f84f293ba92f187e13375f630c7d24074e2490738b39ca7e8514aa81  build/rpe_top/final/rpe_top.def
390c512d79c83443b82ac22f6050a1fb4dafc21bfcd7cef026fcd4d8c819efb4  build/rpe_top/final/rpe_top.gds
be0cf41b7e467c77cbe0dbb27c6207ac9c01128e796190dddea12991a63f8a85  build/rpe_part/final/rpe_part.gds
05cbd40cf105e01e8de332b2d06f20d95ae5dc3338127a4b794a0d98f1491392  build/rpe_part/final/rpe_part.def
1478c57b28ffbe13a0dda03334500fb3c81e1d167c741a1b77a97dc917e21bce  build/rpe_part/views/rpe_part.lef
3e37ad653bcadb6bfab67bb982262b9c80aaa4ad22dafe74feb6f101f23796a4  build/rpe_part/views/rpe_part_SS.lib
2b55855909a478630e174001ed722784ed786f6499b80dbd311e4c1dd3a958da  build/rpe_part/views/rpe_part_TT.lib
c13c480bdbb930da1805f006fbb9236de841135250b00d2a2d73a6de1b112498  build/rpe_part/views/rpe_part_FF.lib
