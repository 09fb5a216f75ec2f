adb169fbfdb5516b06d9bfd5a86e0d336ba77d4659b973345955968fa850bd8c  build/flow/final.def
66f7c539d5753b2fd331a9891ff55d3096a008ca8f093cdd8a564e980bcfb09f  build/eco/final.def
