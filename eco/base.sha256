a15c3e71f84f293ba92f187e13375f630c7d24074e2490738b39ca7e8514aa81  build/rpe_top/final/rpe_top.def
390c512d79c83443b82ac22f6050a1fb4dafc21bfcd7cef026fcd4d8c819efb4  build/rpe_top/final/rpe_top.gds
