811e9949faa555d5b421725da18ea0c4d52dcb801b41d8fcd5bbb8b683b72ac1  build/1ghz/flow/final/solano_tme.def
