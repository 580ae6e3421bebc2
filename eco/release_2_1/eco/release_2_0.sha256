275343538a94096df756d404f256fa54eeed3d5ff67bf4f3eedd01f8b166fd05  build/rsmp_top/results/6_final.def
b81c0c9f272b638c8495114adf9efa478bb262ecfc3aa97e8aec7d6646b6562f  build/rsmp_lane/results/6_final.def
