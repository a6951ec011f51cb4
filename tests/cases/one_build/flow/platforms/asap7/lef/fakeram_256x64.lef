MACRO fakeram_256x64 END fakeram_256x64
