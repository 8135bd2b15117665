14b50757dfa3131a3ca8e91a5a2dff59c04a1c7ab990fe11ad235002d0ba0963  build/sru/6_final.odb
