98e876a6913a7a22f7782743d58b5a0aeacccb9629d76dc1da4e9a4bf12500c2  build/sru/6_final.odb
