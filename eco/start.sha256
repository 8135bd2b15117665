cc9ed1bb256b08607c2d7c9ebfad8b21e49d5a4fda5b021939d1a2c942b1fc9e  build/sru/6_final.odb
